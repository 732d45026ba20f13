{
  "top": "magdalena",
  "files": [
    "rtl/magdalena.v",
    "rtl/magdalena_core.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.6806, "target_ns": 8.6806},
    {"port": "host_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "magdalena_tb",
    "files": ["tb/magdalena_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/magdalena_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hop_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
