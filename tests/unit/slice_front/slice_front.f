rtl/slice/pcr_slice_in.sv
rtl/slice/pcr_flow_state.sv
rtl/lib/pcr_sram_256x64.sv
tests/unit/slice_front/fakeram_256x64.sv
tests/unit/slice_front/slice_front_tb.sv
