{
  "top": "evcat_chip",
  "files": ["rtl/common/*.v", "rtl/quad/*.v", "rtl/chip/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.4, "target_ns": 6.4},
    {"port": "lane_clk[0]", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "lane_clk[1]", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "lane_clk[2]", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "lane_clk[3]", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "host_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "evcat_chip_tb",
    "files": ["model/evcat_model_pkg.sv", "model/evcat_chip_model_pkg.sv", "tb/chip/evcat_chip_tb.sv"],
    "inc": ["tb/chip"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=packets", "+test=break", "+test=tracks", "+test=queue", "+test=resets", "+test=scan_noise", "+test=counters +watchdog_ns=2000000", "+test=test_mode", "+test=track_search +watchdog_ns=2000000"]
  },
  "spec": "doc/specification.rst",
  "model": "model/evcat_chip_model_pkg.sv",
  "macros": ["evcat_quad", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/chip/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_event", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
