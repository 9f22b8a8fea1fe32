kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.pcr_pll = 4.2

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.222

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_ingress_per_kcycle"
min = 990

[[goal]]
figure = "bench_egress_per_kcycle"
min = 990

[[goal]]
figure = "bench_due_to_egress_cycles"
max = 10

[[goal]]
figure = "die_area_um2"
max = 104126.0
