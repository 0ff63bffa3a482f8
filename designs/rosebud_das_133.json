{
  "top": "rosebud_das",
  "files": [
    "rtl/*.v",
    "rtl/gen/*.v",
    "rtl/ihp/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_cfg",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rosebud_das_tb",
    "files": [
      "tb/rosebud_das_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=reset_phases",
      "+test=markers",
      "+test=small_records",
      "+test=gauge",
      "+test=weak",
      "+test=start0",
      "+test=short_disable",
      "+test=revision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gen_cases.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "pc_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rosebud_das/setup.tcl",
    "sdc": [
      "constraints/rosebud_das.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
