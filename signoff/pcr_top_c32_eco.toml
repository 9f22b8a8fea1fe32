include = ["signoff/pcr_top_c32.limits.toml", "signoff/pcr_top.bumps.toml"]
name = "pcr_top_c32_eco"
design = "designs/pcr_top_eco.json"
patience = 3
related_clocks = [["clk_core", "clk_axi"]]

[vars]
layout = "build/pcr_top_eco"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcr_top_shift.sdc"]

# scan chain ports take the ingress budget in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# the forwarded clocks keep each edge within 100 ps of the mean register arrival of their clock, as the SDC derives it
[[timing.port]]
name = "clk_core_out"
modes = ["func"]
output_ns = [0.1, 0.4555]

[[timing.port]]
name = "clk_axi_out"
modes = ["func"]
output_ns = [0.1, 1.011]

[[timing.port]]
name = "clk_*_out"
modes = ["shift"]
output_ns = [0.1, 4.9]

# shift mode gives 4 ns outside each way of the 10 ns scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "pcr_slice"
lef = "build/pcr_slice_eco/views/pcr_slice.lef"
gds = "build/pcr_slice_eco/final.gds"
lib = { slow = "build/pcr_slice_eco/views/pcr_slice_ss.lib", typical = "build/pcr_slice_eco/views/pcr_slice_tt.lib", fast = "build/pcr_slice_eco/views/pcr_slice_ff.lib" }

[[macro]]
name = "pcr_pll"
lef = "views/pcr_pll.lef"
lib = { slow = "views/pcr_pll_ss.lib", typical = "views/pcr_pll_tt.lib", fast = "views/pcr_pll_ff.lib" }
model = ["views/pcr_pll_model.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next, added when the chains are stitched"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "other"
from = ["ref_rst_n"]
to = ["u_clocking.u_pll_ctrl.hold_q"]
modes = ["func"]
reason = "the raw reference reset sets hold_q at once, and at its release the synchronized reference reset still holds hold_q's data input at 1 for two cycles, so the release meets a register whose input equals its state"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "ref_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously into the two-flop synchronizer of its domain and released through it"

[[crossing]]
scheme = "reset"
from = ["u_clocking.u_pll_ctrl.hold_q"]
modes = ["func"]
reason = "the hold until lock asserts the core and axi resets asynchronously, released through their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_pll.lock"]
reason = "pll lock is an asynchronous output of the black box, synchronized in the reference and axi domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_pll_ctrl.core_run", "u_clocking.u_pll_ctrl.axi_run"]
reason = "clock-stop requests from the reference domain, synchronized on the free-running pll clock ahead of each stop gate"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_core_enable_sync.second", "u_clocking.u_axi_enable_sync.second"]
reason = "clock-stop acknowledges back into the reference domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_regs.div_toggle_q"]
reason = "divider request toggle from the axi register file, cleared asynchronously by the axi-side reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_pll_ctrl.ack_toggle"]
reason = "divider acknowledge toggle back into the axi domain"

[[crossing]]
scheme = "qualified"
from = ["u_axi_regs.div_write", "u_axi_regs.div_wdata", "u_axi_regs.div_wstrb"]
reason = "divider write held stable from the request toggle until its acknowledge, taken in the reference domain behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_clocking.u_pll_ctrl.div_rdata"]
reason = "divider read-back held from the acknowledge toggle until the next request, read in the axi domain behind the acknowledge synchronizer"

# release 2.1 is a change in metal of release 2.0's top: every cell of its layout, filler included, stays where it
# was, and the ECO uses the spare cells already placed there
[frozen]
start = "build/pcr_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "metal-only ECO of release 2.0 on its spare cells"
