{
  "top": "dabchick_enc",
  "files": [
    "rtl/cfg_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/code_chain.sv",
    "rtl/code_fifo.sv",
    "rtl/coef_port.sv",
    "rtl/column_lane.sv",
    "rtl/component_slice.sv",
    "rtl/dabchick_enc.sv",
    "rtl/lift_kernel.sv",
    "rtl/pixel_chain.sv",
    "rtl/refine_pass.sv",
    "rtl/reset_sync.sv",
    "rtl/rlgr_coder.sv",
    "rtl/rlgr_packer.sv",
    "rtl/row_lift.sv",
    "rtl/slice_column_ctrl.sv",
    "rtl/slice_control.sv",
    "rtl/slice_word_out.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x32_2p.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_test_port.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_input.sv",
    "rtl/tile_sequencer.sv",
    "rtl/word_link.sv",
    "rtl/word_merge.sv",
    "rtl/word_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dabchick_enc_tb",
    "files": [
      "tb/dabchick_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=passthrough",
      "+test=contention",
      "+test=regport",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=errors",
      "+test=mbist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dabchick_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_first_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
