kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[goal]]
figure = "macro_area_um2"
min = 7584.0

[[goal]]
figure = "die_area_um2"
max = 20691.0
