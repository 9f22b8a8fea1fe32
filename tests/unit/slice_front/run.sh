#!/usr/bin/env bash
# usage: tests/unit/slice_front/run.sh [SOURCE_ROOT]
# Builds the front-end benches from SOURCE_ROOT (default: this checkout) and runs every run they define.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${1:-$here/../../..}" && pwd)
out=${UNIT_BUILD:-$here/../../../build/unit_slice_front}
threads=${UNIT_THREADS:-4}
bench=$root/tests/unit/slice_front/slice_front_tb.sv
mkdir -p "$out"
out=$(cd "$out" && pwd)

command -v verilator >/dev/null || { echo "verilator not found"; echo "0 passed, 1 failed"; exit 1; }
[ -f "$bench" ] || { echo "$bench not found"; echo "0 passed, 1 failed"; exit 1; }

# the runs are the test names that the bench dispatches on
runs=$(grep -oE '^ +"[a-z_]+": test_' "$bench" | grep -oE '[a-z_]+' | grep -v '^test_$')

passed=0
failed=0
cd "$root"
for top in slice_front_tb memory_tb; do
  list=tests/unit/slice_front/slice_front.f
  [ "$top" = memory_tb ] && list=tests/unit/slice_front/memory.f
  if ! timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps -Wno-ZERODLY -Wno-fatal -Wno-lint -Wno-style \
      -j "$threads" --top-module "$top" --Mdir "$out/$top" -f "$list" > "$out/$top.build.log" 2>&1; then
    echo "FAIL  $top (build, log $out/$top.build.log)"
    grep -m 5 '%Error' "$out/$top.build.log"
    failed=$((failed + 1))
    continue
  fi
  if [ "$top" = memory_tb ]; then
    set -- all
  else
    set -- $runs
  fi
  for run in "$@"; do
    log=$out/$top.$run.log
    if timeout 300 "$out/$top/V$top" +test="$run" > "$log" 2>&1 && grep -qx 'BENCH PASS' "$log" \
        && ! grep -q 'BENCH FAIL' "$log"; then
      echo "pass  $top $run"
      passed=$((passed + 1))
    else
      echo "FAIL  $top $run (log $log)"
      grep -m 5 'BENCH FAIL\|%Error' "$log"
      failed=$((failed + 1))
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
