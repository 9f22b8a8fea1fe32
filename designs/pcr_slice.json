{
  "top": "pcr_slice",
  "files": [
    "rtl/lib/pcr_sram_256x64.sv",
    "rtl/lib/pcr_sram_256x32.sv",
    "rtl/lib/pcr_rf_128x64.sv",
    "rtl/lib/pcr_clock_gate.sv",
    "rtl/slice/pcr_slice_in.sv",
    "rtl/slice/pcr_flow_state.sv",
    "rtl/slice/pcr_wheel_place.sv",
    "rtl/slice/pcr_fine_wheel.sv",
    "rtl/slice/pcr_coarse_wheel.sv",
    "rtl/slice/pcr_desc_store.sv",
    "rtl/slice/pcr_release.sv",
    "rtl/slice/pcr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "pcr_tb",
    "files": [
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
      "tb/pcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_alone",
      "+test=reset_all",
      "+test=reset_xfer",
      "+test=axi_regs",
      "+test=rate_write",
      "+test=relock",
      "+test=coarse",
      "+test=review",
      "+test=records",
      "+test=rated"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcr_slice.cfg",
    "sdc": [
      "constraints/pcr_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
