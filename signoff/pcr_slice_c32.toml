include = "signoff/pcr_slice_c32.limits.toml"
design = "designs/pcr_slice.json"
# the scrub run ages a last past 2^30 ns at the fastest step of now, 4.2 million cycles, which the final netlist of the
# 32-slot slice does not simulate within the default 20 minutes
patience = 3

[files]
synth = "build/pcr_slice/synth/synth.v"
def = "build/pcr_slice/final.def"
gds = "build/pcr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcr_slice_shift.sdc"]

# 540 ps outside each way leaves 476 ps inside after uncertainty and keeps 60 ps for variation and skew between the levels
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

# shift mode gives 4 ns outside each way of the 10 ns scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

# the top bench runs the whole top, whose pll is a black box with a behavioural model
[[macro]]
name = "pcr_pll"
lef = "views/pcr_pll.lef"
lib = { slow = "views/pcr_pll_ss.lib", typical = "views/pcr_pll_tt.lib", fast = "views/pcr_pll_ff.lib" }
model = ["views/pcr_pll_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched by location after global placement"

# the top bench reaches the slice through the ingress, the time base and the egress
[[extra_bench]]
top = "pcr_tb"
files = [
  "rtl/lib/pcr_clock_mux.sv",
  "rtl/lib/pcr_sync.sv",
  "rtl/top/pcr_pll.sv",
  "rtl/top/pcr_clocking.sv",
  "rtl/top/pcr_pll_ctrl.sv",
  "rtl/top/pcr_time_base.sv",
  "rtl/top/pcr_ingress.sv",
  "rtl/top/pcr_egress.sv",
  "rtl/top/pcr_axi_regs.sv",
  "rtl/top/pcr_counters.sv",
  "rtl/top/pcr_top.sv",
  "tb/pcr_tb.sv",
]
plusargs = ["+test=workload", "+test=latency", "+test=reset_alone", "+test=reset_all", "+test=reset_xfer", "+test=axi_regs",
            "+test=rate_write", "+test=relock", "+test=coarse", "+test=review", "+test=records", "+test=rated"]

# the slice bench's sustained run at one descriptor in and out every two cycles gives the activity
[power]
workload = "test=throughput"
