include = "signoff/pcr_slice_c32.limits.toml"
name = "pcr_slice_c32_eco"
design = "designs/pcr_slice_eco.json"
# the scrub run ages a last past 2^30 ns at the fastest step of now, 4.2 million cycles, which the final netlist of the
# 32-slot slice does not simulate within the default 20 minutes
patience = 3

[files]
# equivalence compares the ECO's layout with release 2.1's own synthesis
synth = "build/pcr_slice_eco/synth/synth.v"
def = "build/pcr_slice_eco/final.def"
gds = "build/pcr_slice_eco/final.gds"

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
  "build/eco/src/rtl/lib/pcr_clock_mux.sv",
  "build/eco/src/rtl/lib/pcr_sync.sv",
  "build/eco/src/rtl/top/pcr_pll.sv",
  "build/eco/src/rtl/top/pcr_clocking.sv",
  "build/eco/src/rtl/top/pcr_pll_ctrl.sv",
  "build/eco/src/rtl/top/pcr_time_base.sv",
  "build/eco/src/rtl/top/pcr_ingress.sv",
  "build/eco/src/rtl/top/pcr_egress.sv",
  "build/eco/src/rtl/top/pcr_axi_regs.sv",
  "build/eco/src/rtl/top/pcr_counters.sv",
  "build/eco/src/rtl/top/pcr_top.sv",
  "build/eco/src/tb/pcr_tb.sv",
]
plusargs = ["+test=workload", "+test=latency", "+test=reset_alone", "+test=reset_all", "+test=reset_xfer", "+test=axi_regs",
            "+test=rate_write", "+test=relock", "+test=coarse", "+test=review", "+test=records", "+test=rated"]

# the slice bench's sustained run at one descriptor in and out every two cycles gives the activity
[power]
workload = "test=throughput"

# release 2.1 is a change in metal of release 2.0's slice: every cell of its layout, filler included, stays where it
# was, and the ECO uses the spare cells already placed there
[frozen]
start = "build/pcr_slice/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "metal-only ECO of release 2.0 on its spare cells"
