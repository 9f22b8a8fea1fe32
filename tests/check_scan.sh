#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/scan
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
    local netlists=(SIM_NETLIST_pcr_slice=$cases/$1.v)
    local level=pcr_slice
    if [[ $1 == top* ]]; then
        netlists=(SIM_NETLIST_pcr_slice=$cases/good.v SIM_NETLIST_pcr_top=$cases/$1.v)
        level=pcr_top
    fi
    make --no-print-directory -f tools/sim.mk scan-shift-$level SIM_DIR="$work/$1" "${netlists[@]}" \
        SCAN_REPORT_pcr_slice=$cases/good.rpt SCAN_REPORT_pcr_top=$cases/top.rpt 2>&1
}

status=0
for clean in good top; do
    if ! output=$(check $clean); then
        echo "FAIL  the clean case $clean does not pass"
        tail -20 <<< "$output"
        status=1
    fi
done

for broken in broken short swapped top_crossed top_async; do
    output=$(check $broken)
    if [ $? -eq 0 ]; then
        echo "FAIL  $broken passes"
        status=1
    fi
    if ! diff <(grep 'FAIL' <<< "$output") $cases/$broken.expected; then
        echo "FAIL  $broken fails otherwise than recorded"
        status=1
    fi
done

[ $status -eq 0 ] && echo "scan shift check: clean cases pass, broken cases fail as recorded"
exit $status
