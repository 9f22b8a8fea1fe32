#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
handoff=${1:-build/handoff/pcr_top}
out=${2:-$(mktemp -d)}
python=${PYTHON:-python3}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
cases=tests/cases/chip_read/cases.txt

if [ ! -d "$handoff" ]; then
    echo "FAIL  no hand-off folder $handoff"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# each case reads one model of the hand-off, as it is or with one arc edited, in one session of the chip read
status=0
count=0
while IFS='|' read -r name run edit expect; do
    name=$(xargs <<< "$name")
    [ -z "$name" ] || [[ $name == \#* ]] && continue
    run=$(xargs <<< "$run")
    expect=$(sed -e 's/^ *//' -e 's/ *$//' <<< "$expect")
    read -ra edit <<< "$edit"
    IFS=: read -r mode corner check <<< "$run"
    model=pcr_top_$corner.lib
    [ "$mode" = func ] || model=pcr_top_${mode}_$corner.lib
    dir=$out/$name
    mkdir -p "$dir/models"
    if [ ${#edit[@]} -gt 0 ]; then
        if ! $python tests/model_arc.py "$handoff/$model" "${edit[@]}" -o "$dir/models/$model" > "$dir/edit.log" 2>&1; then
            echo "FAIL  $name: the model could not be edited: $(tail -1 "$dir/edit.log")"
            status=1
            continue
        fi
    else
        ln -s "$(realpath "$handoff/$model")" "$dir/models/$model"
    fi
    CHIP_MODE=$mode CHIP_CORNER=$corner CHIP_CHECK=$check CHIP_HANDOFF=$dir/models CHIP_OUT=$dir PLATFORM_DIR=$platform \
        sta -no_splash -exit scripts/chip_read.tcl > "$dir/session.log" 2>&1
    code=$?
    line=$(grep -E '^(PASS|FAIL) ' "$dir/session.log" | tail -1)
    verdict=pass
    if [[ $expect == ^PASS* ]]; then
        [ $code -eq 0 ] || verdict=FAIL
    else
        [ $code -ne 0 ] || verdict=FAIL
    fi
    grep -qE "$expect" <<< "$line" || verdict=FAIL
    [ $verdict = pass ] || status=1
    count=$((count + 1))
    printf '%-4s  %-18s %s\n' "$verdict" "$name" "$(cut -c1-200 <<< "${line:-no verdict, see $dir/session.log}")"
done < $cases

[ $count -gt 0 ] || { echo "FAIL  no case in $cases"; status=1; }
[ $status -eq 0 ] && echo "chip read: the good models pass; a slower output, a missing setup or hold arc and a missing forwarded clock arc fail"
exit $status
