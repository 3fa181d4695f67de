{
  "top": "rse",
  "files": [
    "rtl/rse_sync.sv",
    "rtl/rse_reset_sync.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_sram_bank.sv",
    "rtl/rse_sram_link.sv",
    "rtl/rse_lane_buffer.sv",
    "rtl/rse_deskew.sv",
    "rtl/rse_parser.sv",
    "rtl/rse_extractor.sv",
    "rtl/rse_buffer_manager.sv",
    "rtl/rse_crossbar.sv",
    "rtl/rse_segmenter.sv",
    "rtl/rse_regs.sv",
    "rtl/rse_axi_slave.sv",
    "rtl/rse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "cfg_clk", "period_ns": 16.667, "target_ns": 16.667},
    {"port": "rx_clk0", "period_ns": 8.331, "target_ns": 8.331},
    {"port": "rx_clk1", "period_ns": 8.331, "target_ns": 8.331},
    {"port": "rx_clk2", "period_ns": 8.331, "target_ns": 8.331},
    {"port": "rx_clk3", "period_ns": 8.331, "target_ns": 8.331}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst0_n", "active": "low", "sync": false},
    {"port": "rx_rst1_n", "active": "low", "sync": false},
    {"port": "rx_rst2_n", "active": "low", "sync": false},
    {"port": "rx_rst3_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rse_tb",
    "files": ["tb/rse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=lanes",
      "+test=errors",
      "+test=exhaustion",
      "+test=registers",
      "+test=burst",
      "+test=contention",
      "+test=skid",
      "+test=fwd7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rse_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rse_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
