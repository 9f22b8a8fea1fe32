#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/reset
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
    make --no-print-directory -f tools/sim.mk axi-reset-edge SIM_DIR="$work/$1" AXI_EDGE_RTL="$2" THREADS=4 2>&1
}

status=0
output=$(check mended rtl)
if [ $? -ne 0 ]; then
    echo "FAIL  the RTL as it stands does not pass"
    status=1
fi
echo "$output"

# a copy of the RTL whose AXI slave reads the synchronizer's own output again
cp -r rtl "$work/rtl"
if ! patch -s -p1 -d "$work" < $cases/axi_reset_edge_unmended.patch; then
    echo "FAIL  the unmended copy could not be made"
    exit 1
fi
output=$(check unmended "$work/rtl")
if [ $? -eq 0 ]; then
    echo "FAIL  the unmended copy passes"
    status=1
fi
grep '^FAIL' <<< "$output" | sed 's/^/unmended copy: /'
if ! diff <(grep '^FAIL' <<< "$output") $cases/axi_reset_edge_unmended.expected; then
    echo "FAIL  the unmended copy fails otherwise than recorded"
    status=1
fi

[ $status -eq 0 ] && echo "axi reset edge check: the RTL passes, the unmended copy fails as recorded"
exit $status
