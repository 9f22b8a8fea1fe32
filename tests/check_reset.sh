#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/reset
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
    make --no-print-directory -f tools/sim.mk reset-x-pcr_slice SIM_DIR="$work/$1" SIM_NETLIST_pcr_slice=$cases/$1.v 2>&1
}

status=0
if ! output=$(check good); then
    echo "FAIL  the clean case does not pass"
    tail -20 <<< "$output"
    status=1
fi

output=$(check no_reset)
if [ $? -eq 0 ]; then
    echo "FAIL  no_reset passes"
    status=1
fi
if ! diff <(grep 'FAIL' <<< "$output") $cases/no_reset.expected; then
    echo "FAIL  no_reset fails otherwise than recorded"
    status=1
fi

[ $status -eq 0 ] && echo "reset check: clean case passes, the case without a reset fails as recorded"
exit $status
