{
  "top": "evcat_quad",
  "files": [
    "rtl/common/*.v",
    "rtl/quad/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "lane_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "evcat_quad_tb",
    "files": [
      "model/evcat_model_pkg.sv",
      "tb/quad/evcat_quad_tb.sv"
    ],
    "inc": [
      "tb/quad"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=overflow",
      "+test=wrap",
      "+test=edges",
      "+test=lane_reset",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evcat_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/quad/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
