{
  "top": "pcr_slice",
  "files": [
    "build/eco/src/rtl/lib/pcr_sram_256x64.sv",
    "build/eco/src/rtl/lib/pcr_sram_256x32.sv",
    "build/eco/src/rtl/lib/pcr_rf_128x64.sv",
    "build/eco/src/rtl/lib/pcr_clock_gate.sv",
    "build/eco/src/rtl/slice/pcr_slice_in.sv",
    "build/eco/src/rtl/slice/pcr_flow_state.sv",
    "build/eco/src/rtl/slice/pcr_wheel_place.sv",
    "build/eco/src/rtl/slice/pcr_fine_wheel.sv",
    "build/eco/src/rtl/slice/pcr_coarse_wheel.sv",
    "build/eco/src/rtl/slice/pcr_desc_store.sv",
    "build/eco/src/rtl/slice/pcr_release.sv",
    "build/eco/src/rtl/slice/pcr_slice.sv"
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
    "top": "pcr_slice_tb",
    "files": [
      "build/eco/src/tb/pcr_slice_release_check.sv",
      "build/eco/src/tb/pcr_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=basic",
      "+test=throughput",
      "+test=coarse",
      "+test=scrub",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bypass",
      "+test=rated",
      "+test=start",
      "+test=starve",
      "+test=horizon"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/pcr_model.py",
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
