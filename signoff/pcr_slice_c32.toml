# the slice's sign-off: signoff/pcr_slice_c32_own.toml, which holds every setting but the one below, and the top bench,
# which counts for coverage and mutants but not at a release
include = "signoff/pcr_slice_c32_own.toml"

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
