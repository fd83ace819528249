{
  "top": "tramore_cpr",
  "files": [
    "build/eco/src/rtl/tcpr_pkg.sv",
    "build/eco/src/rtl/tcpr_cfg_cross.sv",
    "build/eco/src/rtl/tcpr_clock_gate.sv",
    "build/eco/src/rtl/tcpr_coef_select.sv",
    "build/eco/src/rtl/tcpr_derotator.sv",
    "build/eco/src/rtl/tcpr_divider.sv",
    "build/eco/src/rtl/tcpr_energy_window.sv",
    "build/eco/src/rtl/tcpr_final_derotator.sv",
    "build/eco/src/rtl/tcpr_input_stage.sv",
    "build/eco/src/rtl/tcpr_lane_terms.sv",
    "build/eco/src/rtl/tcpr_multiplier.sv",
    "build/eco/src/rtl/tcpr_pilot_grid.sv",
    "build/eco/src/rtl/tcpr_regfile.sv",
    "build/eco/src/rtl/tcpr_reset_sync.sv",
    "build/eco/src/rtl/tcpr_sine_table.sv",
    "build/eco/src/rtl/tcpr_slicer.sv",
    "build/eco/src/rtl/tcpr_solver.sv",
    "build/eco/src/rtl/tcpr_sram_2p.sv",
    "build/eco/src/rtl/tcpr_status_cross.sv",
    "build/eco/src/rtl/tcpr_sync.sv",
    "build/eco/src/rtl/tcpr_terms.sv",
    "build/eco/src/rtl/tcpr_window_sums.sv",
    "build/eco/src/rtl/tramore_cpr.sv"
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
      "build/eco/src/tb/tramore_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=drift +cases=build/eco/src/tests/cases",
      "+test=wrap +cases=build/eco/src/tests/cases",
      "+test=singular +cases=build/eco/src/tests/cases",
      "+test=fullscale +cases=build/eco/src/tests/cases",
      "+test=pilots +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=apb_reset +cases=build/eco/src/tests/cases",
      "+test=both_resets +cases=build/eco/src/tests/cases",
      "+test=gaps +cases=build/eco/src/tests/cases",
      "+test=error_flag +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/tcpr_model.py",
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
