{
  "top": "whinchat_hdr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/pix_rx.sv",
    "rtl/line_store.sv",
    "rtl/merge_lane.sv",
    "rtl/compander.sv",
    "rtl/knee_table.sv",
    "rtl/rice_coder.sv",
    "rtl/bit_packer.sv",
    "rtl/tile_encoder.sv",
    "rtl/write_master.sv",
    "rtl/reg_file.sv",
    "rtl/whinchat_hdr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.34, "target_ns": 8.34},
    {"port": "cfg_clk", "period_ns": 16.68, "target_ns": 16.68}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "whinchat_hdr_tb",
    "files": [
      "tb/whinchat_hdr_tb_pkg.sv",
      "tb/axi_write_memory.sv",
      "tb/whinchat_hdr_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=crop",
      "+test=skew",
      "+test=errors",
      "+test=resets",
      "+test=regs",
      "+test=stress",
      "+test=backpressure",
      "+test=rows",
      "+test=vectors",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/whinchat_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "bench_merge_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
