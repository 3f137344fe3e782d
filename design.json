{
  "top": "loches",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/scan_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/sram_ring.sv",
    "rtl/sram_state.sv",
    "rtl/sram_filter.sv",
    "rtl/sram_fifo.sv",
    "rtl/sram_table.sv",
    "rtl/carrier_mixer.sv",
    "rtl/code_generator.sv",
    "rtl/correlator_lane.sv",
    "rtl/sample_capture.sv",
    "rtl/sample_broadcast.sv",
    "rtl/tick_schedule.sv",
    "rtl/block_sequencer.sv",
    "rtl/dump_queue.sv",
    "rtl/dump_fifo.sv",
    "rtl/loop_filter.sv",
    "rtl/loop_engine.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/serial_divider.sv",
    "rtl/clock_solver.sv",
    "rtl/time_pulse.sv",
    "rtl/apb_slave.sv",
    "rtl/core_registers.sv",
    "rtl/bist_controller.sv",
    "rtl/loches_core.sv",
    "rtl/loches.sv"
  ],
  "inc": [],
  "defines": null,
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "fe_clk",
      "period_ns": 61.09,
      "target_ns": 61.09
    },
    {
      "port": "apb_pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "loches_tb",
    "files": [
      "model/loches_model.sv",
      "tb/loches_scene.sv",
      "tb/loches_host.sv",
      "tb/loches_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=solver",
      "+test=fe_ppm",
      "+test=retune",
      "+test=epochs",
      "+test=start_block",
      "+test=resets",
      "+test=bist_overrun",
      "+test=late_disable",
      "+test=scan_reset",
      "+test=code_phase",
      "+test=tick_writes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/loches_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
