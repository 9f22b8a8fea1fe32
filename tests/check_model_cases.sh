#!/bin/bash
# bad models and a bad netlist for the top's model check, made from the models and the sign-off run under test;
# each bad case must fail with its own line, and the good copies must pass
set -u
out=${1:?case folder}
views=${2:?folder of the top models}
top_signoff=${3:?sign-off run of the top}
slower_limit=${4:?slower limit of the check in ps}
shift 4
rm -rf "$out"
mkdir -p "$out"
status=0

# name, mode, corner, slower limit in ps, expected verdict line (a pattern), then the edit of the model or netlist
run_case() {
    local name=$1 mode=$2 corner=$3 slower=$4 expect=$5
    shift 5
    local dir=$out/$name
    local view=$corner
    [ "$mode" = func ] || view=${mode}_$corner
    mkdir -p "$dir/views"
    cp "$views"/pcr_top_*.lib "$dir/views/"
    local signoff=$top_signoff
    case $1 in
        arc)
            python3 tests/model_arc.py "$views/pcr_top_$view.lib" "${@:2}" -o "$dir/views/pcr_top_$view.lib" || { status=1; return; } ;;
        port)
            signoff=$dir/signoff
            mkdir -p "$signoff/layout"
            ln -s "$(realpath "$top_signoff/parasitics")" "$signoff/parasitics"
            [ -d "$top_signoff/liberty" ] && ln -s "$(realpath "$top_signoff/liberty")" "$signoff/liberty"
            sed -e "0,/^module pcr_top (/s//module pcr_top ($2,\n    /" -e "0,/^ *input /s//  input $2;\n&/" \
                "$top_signoff/layout/final.v" > "$signoff/layout/final.v" ;;
        none) ;;
    esac
    make --no-print-directory top-model-check "${extra[@]}" MODEL_VIEWS="$dir/views" MODEL_MODES="$mode" \
        MODEL_CORNERS="$corner" MODEL_SLOWER_PS="$slower" MODEL_CHECK_DIR="$dir/check" TOP_SIGNOFF="$signoff" \
        > "$dir/check.log" 2>&1
    local code=$?
    local line
    line=$(grep -E "^$mode $corner: (PASS|FAIL)" "$dir/check.log" | tail -1)
    local verdict=pass
    if [[ $expect == PASS* ]]; then
        [ $code -eq 0 ] || verdict=FAIL
    else
        [ $code -ne 0 ] || verdict=FAIL
    fi
    grep -qE "^$mode $corner: $expect" <<< "$line" || verdict=FAIL
    [ $verdict = pass ] || status=1
    printf '%-4s  %-10s %s\n' "$verdict" "$name" "${line:-no verdict, see $dir/check.log}"
}

extra=("$@")
run_case good_shift shift ss "$slower_limit" 'PASS ' none
run_case wdata func ss 10 'FAIL axi_wdata\[26\] setup: model -(3[0-9]|4[0-9])\.[0-9] ps' arc 'axi_wdata[26]' setup_rising --shift 40
run_case scan_ref shift ss 10 'FAIL scan_in\[19\] setup: model -(1[0-9]|2[0-9])\.[0-9] ps' arc 'scan_in[19]' setup_rising --shift 20
run_case no_arc func ss 10 'FAIL axi_wdata\[26\] setup: layout [-0-9.]+, model -' arc 'axi_wdata[26]' setup_rising --remove
run_case spare_in func ss 10 'FAIL ports in no group on the layout side: spare_in' port spare_in
run_case slower shift ss 10 'FAIL scan_out\[6\] setup: model -[12][0-9]\.[0-9] ps' arc 'scan_out[6]' rising_edge --late-only --shift 12
run_case slower_25 shift ss 25 'PASS .*scan_out\[6\] slower within their allowance' arc 'scan_out[6]' rising_edge --late-only --shift 12
exit $status
