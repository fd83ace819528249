{
  "top": "tramore_cpr",
  "files": [
    "rtl/tcpr_pkg.sv",
    "rtl/tcpr_cfg_cross.sv",
    "rtl/tcpr_clock_gate.sv",
    "rtl/tcpr_coef_select.sv",
    "rtl/tcpr_derotator.sv",
    "rtl/tcpr_divider.sv",
    "rtl/tcpr_energy_window.sv",
    "rtl/tcpr_final_derotator.sv",
    "rtl/tcpr_input_stage.sv",
    "rtl/tcpr_lane_terms.sv",
    "rtl/tcpr_multiplier.sv",
    "rtl/tcpr_pilot_grid.sv",
    "rtl/tcpr_regfile.sv",
    "rtl/tcpr_reset_sync.sv",
    "rtl/tcpr_sine_table.sv",
    "rtl/tcpr_slicer.sv",
    "rtl/tcpr_solver.sv",
    "rtl/tcpr_sram_2p.sv",
    "rtl/tcpr_status_cross.sv",
    "rtl/tcpr_sync.sv",
    "rtl/tcpr_terms.sv",
    "rtl/tcpr_window_sums.sv",
    "rtl/tramore_cpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tramore_cpr_tb",
    "files": [
      "tb/tramore_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=wrap",
      "+test=singular",
      "+test=fullscale",
      "+test=pilots",
      "+test=config",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=gaps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcpr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
