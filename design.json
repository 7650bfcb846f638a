{
  "top": "hatchetfish_jd",
  "files": [
    "rtl/jd_sync.sv",
    "rtl/jd_reset_sync.sv",
    "rtl/jd_clock_gate.sv",
    "rtl/jd_sram_256x48.sv",
    "rtl/jd_sram_256x64.sv",
    "rtl/jd_handshake_send.sv",
    "rtl/jd_handshake_receive.sv",
    "rtl/jd_link.sv",
    "rtl/jd_regs.sv",
    "rtl/jd_input.sv",
    "rtl/jd_output.sv",
    "rtl/jd_recip.sv",
    "rtl/jd_pivot.sv",
    "rtl/jd_lane.sv",
    "rtl/jd_solver_sequencer.sv",
    "rtl/jd_solver.sv",
    "rtl/jd_builder.sv",
    "rtl/jd_decision.sv",
    "rtl/jd_cancel.sv",
    "rtl/jd_out_engine.sv",
    "rtl/jd_field_ctrl.sv",
    "rtl/jd_core.sv",
    "rtl/hatchetfish_jd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "ctrl_clk",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jd_tb",
    "files": [
      "tb/jd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=desc_order",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=registers",
      "+test=codes",
      "+test=thresholds",
      "+test=test_mode",
      "+test=config_tear",
      "+test=floors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/jd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "field_cycles_over_bound",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
