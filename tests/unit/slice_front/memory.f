rtl/lib/pcr_rf_128x64.sv
rtl/lib/pcr_sram_256x64.sv
rtl/lib/pcr_sram_256x32.sv
views/fakeregfile_128x64.v
tests/unit/slice_front/fakeram_256x64.sv
tests/unit/slice_front/fakeram7_256x32.sv
tests/unit/slice_front/memory_tb.sv
