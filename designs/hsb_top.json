{
  "top": "hsb_top",
  "files": [
    "rtl/common/hsb_clock_gate.sv",
    "rtl/common/hsb_reset_sync.sv",
    "rtl/common/hsb_ring_node.sv",
    "rtl/common/hsb_sram_1p_256x32.sv",
    "rtl/common/hsb_sram_1p_512x32.sv",
    "rtl/common/hsb_sram_2p_512x32.sv",
    "rtl/common/hsb_sync2.sv",
    "rtl/head/hsb_beat_input.sv",
    "rtl/head/hsb_dose_checker.sv",
    "rtl/head/hsb_dose_counter.sv",
    "rtl/head/hsb_dose_seam.sv",
    "rtl/head/hsb_head.sv",
    "rtl/head/hsb_head_regs.sv",
    "rtl/head/hsb_line_buffer.sv",
    "rtl/head/hsb_offset_interp.sv",
    "rtl/head/hsb_output_buffer.sv",
    "rtl/head/hsb_remap_path.sv",
    "rtl/head/hsb_remapper.sv",
    "rtl/head/hsb_stitch_blender.sv",
    "rtl/top/hsb_broadcast_stage.sv",
    "rtl/top/hsb_input_aligner.sv",
    "rtl/top/hsb_link_fifo.sv",
    "rtl/top/hsb_row_sequencer.sv",
    "rtl/top/hsb_top.sv",
    "rtl/top/hsb_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsb_tb",
    "files": [
      "tb/hsb_model_pkg.sv",
      "tb/hsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready_random",
      "+test=mask_switch",
      "+test=bank_busy",
      "+test=grid_edge",
      "+test=code15",
      "+test=sof",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=short_runs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hsb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "hsb_head"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
