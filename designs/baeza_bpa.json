{
  "top": "baeza_bpa",
  "files": [
    "rtl/bpa_pkg.sv",
    "rtl/bpa_isqrt_pkg.sv",
    "rtl/baeza_bpa.sv",
    "rtl/bpa_bank_accumulator.sv",
    "rtl/bpa_bank_arbiter.sv",
    "rtl/bpa_broadcast.sv",
    "rtl/bpa_chirp_input.sv",
    "rtl/bpa_chirp_tracker.sv",
    "rtl/bpa_clock_gate.sv",
    "rtl/bpa_crossbar.sv",
    "rtl/bpa_group_fifo.sv",
    "rtl/bpa_isqrt.sv",
    "rtl/bpa_lane_queue.sv",
    "rtl/bpa_mbist.sv",
    "rtl/bpa_output_buffer.sv",
    "rtl/bpa_output_path.sv",
    "rtl/bpa_partition.sv",
    "rtl/bpa_range_buffer.sv",
    "rtl/bpa_reg_file.sv",
    "rtl/bpa_reg_port.sv",
    "rtl/bpa_reset_sync.sv",
    "rtl/bpa_retire_collector.sv",
    "rtl/bpa_retire_unit.sv",
    "rtl/bpa_rotator.sv",
    "rtl/bpa_row_table.sv",
    "rtl/bpa_scatter_front.sv",
    "rtl/bpa_scatter_lane.sv",
    "rtl/bpa_scroll_ctrl.sv",
    "rtl/bpa_sin_rom.sv",
    "rtl/bpa_slot_walker.sv",
    "rtl/bpa_sram_1p.sv",
    "rtl/bpa_sram_2p.sv",
    "rtl/bpa_startup_clear.sv",
    "rtl/bpa_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpa_tb",
    "files": [
      "tb/bpa_tb_model.sv",
      "tb/bpa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pitch",
      "+test=scroll",
      "+test=registers",
      "+test=malformed",
      "+test=stall",
      "+test=bist",
      "+test=reset",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "bpa_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/baeza_bpa/config.mk",
    "sdc": [
      "constraints/baeza_bpa_func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_update_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
