{
  "top": "hatchetfish_jd",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.30, "target_ns": 7.30},
    {"port": "ctrl_clk", "period_ns": 16.276, "target_ns": 16.276}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ctrl_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "jd_tb", "files": ["tb/jd_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/jd_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "field_cycles_over_bound", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
