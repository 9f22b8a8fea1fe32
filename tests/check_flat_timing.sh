#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/flat_timing
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

# run NAME [VAR=VALUE...]: the script on the made-up case, its output in $out/NAME.log, its exit code in $out/NAME.rc
run() {
    local name=$1
    shift
    env SLICE_DIR=$cases/slice TOP_DIR=$cases/top FLAT_SDC=$cases/tiny.sdc FLAT_SLICES="u_slice0 u_slice1" \
        FLAT_OUT="$out/$name" FLAT_MODE=func FLAT_CORNER=SS "$@" \
        sta -no_splash -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
    echo $? > "$out/$name.rc"
    [ -n "${FLAT_TEST_VERBOSE:-}" ] && grep -E '^(PASS|FAIL) ' "$out/$name.log" | sed "s/^/$name: /"
}

run clean &
run missing_spef TOP_SPEF=SS_missing.spef &
run unannotated TOP_SPEF=SS_partial.spef &
run tight_clock FLAT_PERIOD_SCALE=0.1 &
run no_slice SLICE_DIR=$cases/top &
wait

status=0
if [ "$(cat "$out/clean.rc")" != 0 ] || ! grep -q '^PASS ' "$out/clean.log"; then
    echo "FAIL  the clean case does not pass:"
    grep -E '^(FAIL|Error)' "$out/clean.log"
    status=1
fi
# expect NAME PATTERN: the case must exit 1 with a FAIL line that matches the pattern
expect() {
    local rc line
    rc=$(cat "$out/$1.rc")
    line=$(grep '^FAIL ' "$out/$1.log" | tail -1)
    if [ "$rc" != 1 ] || ! grep -qE "$2" <<< "$line"; then
        echo "FAIL  $1 exits $rc with '${line:-no FAIL line}', expected exit 1 and /$2/"
        tail -5 "$out/$1.log"
        status=1
    fi
}
expect missing_spef '^FAIL missing top SS parasitics: .*SS_missing\.spef$'
expect unannotated '^FAIL parasitics: 1 drivers are partly annotated, e\.g\. bb/Y '
expect tight_clock '^FAIL setup slack -[0-9.]+ ps in func at SS'
expect no_slice '^FAIL link'
[ $status -eq 0 ] && echo "pass  flat timing: the clean case passes; missing SPEF, unannotated net, tightened clock and failed link fail"
exit $status
