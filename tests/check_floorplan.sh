#!/usr/bin/env bash
# Runs the floorplan check on a clean case and on three broken ones, whose failures must be exactly the recorded ones.
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/floorplan
lefs=$FLOW_HOME/platforms/asap7/lef
check() {
    local start=()
    [ "$1" = crowded ] && start=(--start-def "$cases/$1.def")
    python3 scripts/check_floorplan.py pcr_slice --def "$cases/$1.def" "${start[@]}" --settings $cases/slice.cfg \
        --limits signoff/pcr_slice.limits.toml --lef $lefs/asap7_tech_1x_201209.lef \
        --lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef --lef $lefs/fakeram7_256x32.lef
}

status=0
if ! check good > /dev/null; then
    echo "FAIL  the clean case does not pass"
    check good | grep '^FAIL'
    status=1
fi

for broken in bad crowded async; do
    output=$(check $broken)
    code=$?
    if [ $code -ne 1 ]; then
        echo "FAIL  $broken exits $code, not 1"
        status=1
    fi
    if ! diff <(grep '^FAIL' <<< "$output") $cases/$broken.expected; then
        echo "FAIL  $broken fails otherwise than recorded"
        status=1
    fi
done

[ $status -eq 0 ] && echo "floorplan check: clean case passes, broken cases fail as recorded"
exit $status
