{
  "top": "bacq_lane",
  "files": [
    "rtl/bacq_pkg.sv",
    "rtl/bacq_clock_gate.sv",
    "rtl/bacq_clock_mux.sv",
    "rtl/bacq_sync.sv",
    "rtl/bacq_reset_sync.sv",
    "rtl/bacq_capture.sv",
    "rtl/bacq_elastic.sv",
    "rtl/bacq_deskew.sv",
    "rtl/bacq_correct.sv",
    "rtl/bacq_correlator.sv",
    "rtl/bacq_peak.sv",
    "rtl/bacq_anchor.sv",
    "rtl/bacq_phase.sv",
    "rtl/bacq_accumulate.sv",
    "rtl/bacq_lane_ctrl.sv",
    "rtl/bacq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.711111,
      "target_ns": 0.711111
    },
    {
      "port": "lane_clk",
      "period_ns": 0.711111,
      "target_ns": 0.711111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bacq_tb",
    "files": [
      "rtl/bacq_sram.sv",
      "rtl/bacq_compress.sv",
      "rtl/bacq_fit.sv",
      "rtl/bacq_search.sv",
      "rtl/bacq_countdown.sv",
      "rtl/bacq_quadrature.sv",
      "rtl/bacq_solver.sv",
      "rtl/bacq_burst.sv",
      "rtl/bacq_store.sv",
      "rtl/bacq_ahb.sv",
      "rtl/bacq_output.sv",
      "rtl/bacq_top.sv",
      "tb/fakeram_256x128.sv",
      "tb/bacq_model_pkg.sv",
      "tb/bacq_stimulus_pkg.sv",
      "tb/bacq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload", "+test=mixing", "+test=missed", "+test=skew", "+test=lane_reset", "+test=core_reset", "+test=ahb_reset", "+test=reset_sweep +seed=3", "+test=writeback", "+test=taps", "+test=control", "+test=detection"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/bacq_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bacq_lane/config.tcl",
    "sdc": [
      "constraints/bacq_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
