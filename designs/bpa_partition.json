{
  "top": "bpa_partition",
  "files": [
    "rtl/bpa_pkg.sv",
    "rtl/bpa_isqrt_pkg.sv",
    "rtl/bpa_clock_gate.sv",
    "rtl/bpa_sram_2p.sv",
    "rtl/bpa_isqrt.sv",
    "rtl/bpa_scatter_lane.sv",
    "rtl/bpa_group_fifo.sv",
    "rtl/bpa_row_table.sv",
    "rtl/bpa_slot_walker.sv",
    "rtl/bpa_scatter_front.sv",
    "rtl/bpa_lane_queue.sv",
    "rtl/bpa_bank_arbiter.sv",
    "rtl/bpa_crossbar.sv",
    "rtl/bpa_startup_clear.sv",
    "rtl/bpa_mbist.sv",
    "rtl/bpa_bank_accumulator.sv",
    "rtl/bpa_retire_unit.sv",
    "rtl/bpa_chirp_tracker.sv",
    "rtl/bpa_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bpa_tb",
    "files": [
      "rtl/baeza_bpa.sv",
      "rtl/bpa_broadcast.sv",
      "rtl/bpa_chirp_input.sv",
      "rtl/bpa_output_buffer.sv",
      "rtl/bpa_output_path.sv",
      "rtl/bpa_range_buffer.sv",
      "rtl/bpa_reg_file.sv",
      "rtl/bpa_reg_port.sv",
      "rtl/bpa_reset_sync.sv",
      "rtl/bpa_retire_collector.sv",
      "rtl/bpa_rotator.sv",
      "rtl/bpa_scroll_ctrl.sv",
      "rtl/bpa_sin_rom.sv",
      "rtl/bpa_sram_1p.sv",
      "rtl/bpa_sync2.sv",
      "tb/bpa_tb_model.sv",
      "tb/bpa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bpa_partition/config.mk",
    "sdc": [
      "constraints/bpa_partition_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
