#!/usr/bin/env bash
# The cell count check must fail on a netlist with two thirds SLVT cells and on a wrong macro count.
set -u
cd "$(dirname "$0")/.."

netlist=tests/cases/targets/slvt_heavy.v
status=0
if python3 flow/cell_counts.py $netlist --macros 1 > /dev/null 2>&1; then
    echo "FAIL  a 67% SLVT netlist passes"
    status=1
fi
if python3 flow/cell_counts.py $netlist --max-slvt 100 --macros 2 > /dev/null 2>&1; then
    echo "FAIL  one macro passes where two are expected"
    status=1
fi
if ! python3 flow/cell_counts.py $netlist --max-slvt 100 --macros 1 > /dev/null 2>&1; then
    echo "FAIL  the netlist fails with no target broken"
    status=1
fi
[ $status -eq 0 ] && echo "target check: both broken cases fail, the clean case passes"
exit $status
