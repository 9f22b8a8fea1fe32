#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/slice_back
out=${BUILD:-$root/build}/slice_back/unit
threads=${THREADS:-4}
tests=${*:-basic latency bank_spread throughput migration half_boundary release_stall slot_run}
mkdir -p "$out"

sources=(
  rtl/lib/pcr_sram_256x64.sv rtl/lib/pcr_sram_256x32.sv rtl/lib/pcr_rf_128x64.sv rtl/lib/pcr_clock_gate.sv
  views/fakeregfile_128x64.v
  rtl/slice/pcr_slice_in.sv rtl/slice/pcr_flow_state.sv rtl/slice/pcr_wheel_place.sv rtl/slice/pcr_fine_wheel.sv
  rtl/slice/pcr_coarse_wheel.sv rtl/slice/pcr_desc_store.sv rtl/slice/pcr_release.sv rtl/slice/pcr_slice.sv
  tests/unit/slice_back/fakeram_256x64.sv tests/unit/slice_back/fakeram7_256x32.sv
  tests/unit/slice_back/ICGx1_ASAP7_75t_R.sv tests/unit/slice_back/slice_back_tb.sv
)

cd "$root"
if ! timeout 600 verilator --binary --timing -j "$threads" --assert --top-module slice_back_tb \
    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    -Mdir "$out/obj" -o slice_back_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for test in $tests; do
  if timeout 300 "$out/obj/slice_back_tb" +test="$test" +verilator+rand+reset+2 > "$out/$test.log" 2>&1 \
      && grep -q "^PASS $test" "$out/$test.log"; then
    echo "pass  $test"
    passed=$((passed + 1))
  else
    echo "FAIL  $test (log $out/$test.log)"
    grep -m 5 "ERROR" "$out/$test.log"
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$out/$test.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
