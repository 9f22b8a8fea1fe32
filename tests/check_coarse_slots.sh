#!/usr/bin/env bash
# COARSE_SLOTS at elaboration (design review row C2): the slice elaborates at 16, 32 and 64 slots, and a copy of the RTL
# whose default is 24 stops elaboration with a message that names the allowed values, in Verilator (the bench's
# simulator) and in Yosys's SystemVerilog reader
set -u
cd "$(dirname "$0")/.."
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
for tool in verilator yosys; do command -v $tool > /dev/null || { echo "FAIL  $tool not found"; exit 1; }; done

lib_rtl="rtl/lib/pcr_sram_256x64.sv rtl/lib/pcr_sram_256x32.sv rtl/lib/pcr_rf_128x64.sv rtl/lib/pcr_clock_gate.sv"
models="$cells/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/fakeram_256x64.v $cells/fakeram7_256x32.v views/fakeregfile_128x64.v"
# Yosys takes the kit's cells and the memories as black boxes from their Liberty
liberty="$libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $libs/fakeram_256x64.lib $libs/fakeram7_256x32.lib $libs/fakeregfile_128x64.lib"
read_libs=$(for lib in $liberty; do printf 'read_liberty -lib %s; ' $lib; done)
for file in $lib_rtl $models $liberty; do [ -f "$file" ] || { echo "FAIL  missing $file"; exit 1; }; done
message='COARSE_SLOTS = 24 is not allowed; the allowed values are 16, 32 and 64'
failed=0

# elaborate the slice from the RTL folder $1 with Verilator, then Yosys; $2 names the case, $3 is "pass" or "stop",
# $4 optional parameter setting
elaborate() {
  local rtl=$1 name=$2 want=$3 slots=${4:-}
  local vopt="" yopt=""
  [ -n "$slots" ] && { vopt="-GCOARSE_SLOTS=$slots"; yopt="-G COARSE_SLOTS=$slots"; }
  verilator --lint-only -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module pcr_slice $vopt $lib_rtl $rtl/*.sv $models \
    > "$out/$name.verilator.log" 2>&1
  local vcode=$?
  yosys -p "$read_libs read_slang $yopt --top pcr_slice $lib_rtl $rtl/*.sv" \
    > "$out/$name.yosys.log" 2>&1
  local ycode=$?
  for tool in verilator yosys; do
    local code=$vcode
    [ $tool = yosys ] && code=$ycode
    if [ $want = pass ]; then
      if [ $code -eq 0 ]; then echo "pass  $name: $tool elaborates"
      else echo "FAIL  $name: $tool did not elaborate (exit $code)"; tail -5 "$out/$name.$tool.log"; failed=1; fi
    else
      if [ $code -ne 0 ] && grep -q "$message" "$out/$name.$tool.log"; then
        echo "pass  $name: $tool stops with: $(grep -o "$message" "$out/$name.$tool.log" | head -1)"
      else echo "FAIL  $name: $tool did not stop with the allowed values (exit $code)"; tail -5 "$out/$name.$tool.log"; failed=1; fi
    fi
  done
}

elaborate rtl/slice default pass
elaborate rtl/slice slots_16 pass 16
elaborate rtl/slice slots_64 pass 64

# the copy at 24: the slice's default changed, every other file as it is
mkdir -p "$out/copy24"
cp rtl/slice/*.sv "$out/copy24/"
sed -i 's/^  parameter int COARSE_SLOTS = 32$/  parameter int COARSE_SLOTS = 24/' "$out/copy24/pcr_slice.sv"
grep -q '^  parameter int COARSE_SLOTS = 24$' "$out/copy24/pcr_slice.sv" || { echo "FAIL  the copy at 24 could not be made"; exit 1; }
elaborate "$out/copy24" copy_24 stop

[ $failed -eq 0 ] && echo "coarse slots check: PASS" || echo "coarse slots check: FAIL"
exit $failed
