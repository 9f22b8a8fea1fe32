#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${UNIT_BUILD:-$root/build/unit_top}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${UNIT_THREADS:-4}

command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }
for model in asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v; do
  [ -f "$cells/$model" ] || { echo "kit model $cells/$model not found"; exit 1; }
done

declare -A sources
sources[tb_axi_regs]="rtl/top/pcr_axi_regs.sv rtl/top/pcr_ingress.sv rtl/top/pcr_counters.sv"
sources[tb_egress_merge]="rtl/top/pcr_egress.sv"
sources[tb_relock]="views/pcr_pll_model.sv rtl/top/pcr_clocking.sv rtl/top/pcr_pll_ctrl.sv
  rtl/lib/pcr_clock_gate.sv rtl/lib/pcr_clock_mux.sv rtl/lib/pcr_sync.sv
  $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v
  $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
sources[tb_power_up]=${sources[tb_relock]}

# the power-up bench starts from random flop and latch states and from all ones
declare -A starts
starts[tb_power_up]="seed1 seed2 seed3 seed4 seed5 ones"

passed=0
failed=0
for bench in tb_axi_regs tb_egress_merge tb_relock tb_power_up; do
  mkdir -p "$out/$bench"
  files=("tests/unit/top/$bench.sv")
  for f in ${sources[$bench]}; do
    case $f in /*) files+=("$f") ;; *) files+=("$root/$f") ;; esac
  done
  files[0]=$root/${files[0]}
  printf '%s\n' "${files[@]}" > "$out/$bench/files.f"

  # the kit's models carry specify blocks, which Verilator ignores
  if ! timeout 900 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --x-initial unique --timescale 1ns/1ps --top-module "$bench" --Mdir "$out/$bench/obj" \
       -f "$out/$bench/files.f" > "$out/$bench/build.log" 2>&1; then
    echo "FAIL $bench (build, log in $out/$bench)"
    failed=$((failed + 1))
    continue
  fi

  for start in ${starts[$bench]:-zero}; do
    case $start in
      zero) plusargs=() ;;
      ones) plusargs=(+verilator+rand+reset+1) ;;
      seed*) plusargs=(+verilator+rand+reset+2 "+verilator+seed+${start#seed}") ;;
    esac
    log=$out/$bench/run.$start.log
    if timeout 300 "$out/$bench/obj/V$bench" "${plusargs[@]}" > "$log" 2>&1 && grep -q "^PASS $bench" "$log"; then
      echo "PASS $bench $start"
      passed=$((passed + 1))
    else
      echo "FAIL $bench $start (log $log)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
