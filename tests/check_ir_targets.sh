#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/ir
python=${PYTHON:-python3}
status=0

run() {
    $python scripts/ir_targets.py --top $cases/$1/top --slice $cases/$1/slice --volts 0.7
}

if ! run good; then
    echo "FAIL  the clean case does not pass"
    status=1
fi
for bad in pll_high sum_high missing; do
    if output=$(run $bad 2>&1); then
        echo "FAIL  $bad passes"
        status=1
    else
        echo "$bad fails as it must: $(grep -m1 FAIL <<< "$output")"
    fi
done
[ $status -eq 0 ] && echo "drop targets: the clean case passes, the bad ones fail"
exit $status
