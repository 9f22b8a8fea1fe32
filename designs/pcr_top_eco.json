{
  "top": "pcr_top",
  "files": [
    "build/eco/src/rtl/lib/pcr_sram_256x64.sv",
    "build/eco/src/rtl/lib/pcr_sram_256x32.sv",
    "build/eco/src/rtl/lib/pcr_rf_128x64.sv",
    "build/eco/src/rtl/lib/pcr_clock_gate.sv",
    "build/eco/src/rtl/lib/pcr_clock_mux.sv",
    "build/eco/src/rtl/lib/pcr_sync.sv",
    "build/eco/src/rtl/slice/pcr_slice_in.sv",
    "build/eco/src/rtl/slice/pcr_flow_state.sv",
    "build/eco/src/rtl/slice/pcr_wheel_place.sv",
    "build/eco/src/rtl/slice/pcr_fine_wheel.sv",
    "build/eco/src/rtl/slice/pcr_coarse_wheel.sv",
    "build/eco/src/rtl/slice/pcr_desc_store.sv",
    "build/eco/src/rtl/slice/pcr_release.sv",
    "build/eco/src/rtl/slice/pcr_slice.sv",
    "build/eco/src/rtl/top/pcr_pll.sv",
    "build/eco/src/rtl/top/pcr_clocking.sv",
    "build/eco/src/rtl/top/pcr_pll_ctrl.sv",
    "build/eco/src/rtl/top/pcr_time_base.sv",
    "build/eco/src/rtl/top/pcr_ingress.sv",
    "build/eco/src/rtl/top/pcr_egress.sv",
    "build/eco/src/rtl/top/pcr_axi_regs.sv",
    "build/eco/src/rtl/top/pcr_counters.sv",
    "build/eco/src/rtl/top/pcr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "ref_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcr_tb",
    "files": [
      "build/eco/src/tb/pcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "model": "build/eco/src/model/pcr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "pcr_pll",
    "pcr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcr_top.cfg",
    "sdc": [
      "constraints/pcr_top_func.sdc"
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
