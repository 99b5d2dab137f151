{
  "top": "nse_top",
  "files": [
    "rtl/nse_pkg.sv",
    "rtl/nse_sync2.sv",
    "rtl/nse_clock_gate.sv",
    "rtl/nse_bank_ram.sv",
    "rtl/nse_hold_crossing.sv",
    "rtl/nse_ring_node.sv",
    "rtl/nse_error_unit.sv",
    "rtl/nse_lag_correlator.sv",
    "rtl/sat/nse_bin_engine.sv",
    "rtl/sat/nse_partition.sv",
    "rtl/nse_reset_ctrl.sv",
    "rtl/nse_softbit_stage.sv",
    "rtl/nse_tap_register.sv",
    "rtl/nse_window_ctrl.sv",
    "rtl/nse_drain_combiner.sv",
    "rtl/nse_multiplier.sv",
    "rtl/nse_divider.sv",
    "rtl/nse_fit_engine.sv",
    "rtl/nse_top_regs.sv",
    "rtl/nse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nse_tb",
    "files": [
      "tb/nse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=saturating",
      "+test=gaps +revision=saturating",
      "+test=forward +revision=saturating",
      "+test=core_reset +revision=saturating",
      "+test=ring_reset +revision=saturating",
      "+test=reset_min +revision=saturating",
      "+test=empty +revision=saturating",
      "+test=fullscale +revision=saturating",
      "+test=softbit +revision=saturating",
      "+test=ring +revision=saturating",
      "+test=collide +revision=saturating",
      "+test=saturate +revision=saturating"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nse_model.py",
  "macros": [
    "fakeregfile_64x64",
    "nse_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nse_top/config.mk",
    "sdc": [
      "constraints/nse_top.func.sdc"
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
