# the slice judged by its own bench alone: sign-off's function checks of this file count no other bench, as a release
# run counts none, so that its coverage and mutants stand at the release bars while no layout exists for a whole run;
# signoff/pcr_slice_c32.toml adds the top bench for the layout's runs
include = "signoff/pcr_slice_c32.limits.toml"
design = "designs/pcr_slice.json"
# the scrub run ages a last past 2^30 ns at the fastest step of now, 4.2 million cycles, which the final netlist of the
# 32-slot slice does not simulate within the default 20 minutes
patience = 3

[vars]
layout = "build/pcr_slice"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# the slice bench's sustained run at one descriptor in and out every two cycles gives the activity
[power]
workload = "test=throughput"
