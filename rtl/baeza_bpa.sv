module baeza_bpa
  import bpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // chirp input
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  // magnitude output
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  input  logic        bist_mode,
  output logic        bist_done,
  output logic        bist_fail
);

  // resets
  logic core_rst_n;
  logic port_rst_n;

  bpa_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_n)
  );

  bpa_reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(port_rst_n)
  );

  // register port and file
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        irq;

  bpa_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (port_rst_n),
    .core_reset_n(rst_n),
    .test_mode   (test_mode),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .irq         (irq)
  );

  logic                accept_enable;
  logic                auto_scroll;
  logic [COLUMN_W-1:0] lead;
  logic                scroll_request;
  logic [COORD_W-1:0]  active_r0;
  logic [COORD_W-1:0]  active_y0;
  logic [1:0]          active_pitch;
  logic [COORD_W-1:0]  active_dcol;
  logic [BIN_W-1:0]    active_first;
  logic [COUNT_W-1:0]  active_count;
  logic [PHASE_W-1:0]  active_phase;
  logic [PHASE_W-1:0]  active_step;

  logic                clear_done;
  logic                scattering;
  logic                retiring;
  logic [3:0]          pending;
  logic [COLUMN_W-1:0] base;
  logic                chirp_complete;
  logic [TAG_W-1:0]    complete_tag;
  logic                drop;
  logic                column_written;
  logic                scroll_lost;

  bpa_reg_file u_reg_file (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .ready         (clear_done),
    .scattering    (scattering),
    .retiring      (retiring),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .pending       (pending),
    .base          (base),
    .chirp_complete(chirp_complete),
    .complete_tag  (complete_tag),
    .drop          (drop),
    .column_written(column_written),
    .scroll_lost   (scroll_lost),
    .accept_enable (accept_enable),
    .auto_scroll   (auto_scroll),
    .lead          (lead),
    .scroll_request(scroll_request),
    .irq           (irq),
    .active_r0     (active_r0),
    .active_y0     (active_y0),
    .active_pitch  (active_pitch),
    .active_dcol   (active_dcol),
    .active_first  (active_first),
    .active_count  (active_count),
    .active_phase  (active_phase),
    .active_step   (active_step)
  );

  // chirp input and range-profile buffer
  logic                  chirp_start;
  logic                  chirp_ready;
  logic                  chirp_buffer;
  logic [POSITION_W-1:0] chirp_position;
  logic [TAG_W-1:0]      chirp_tag;
  logic                  buffer_release;
  logic                  release_index;
  logic                  write_enable;
  logic                  write_buffer;
  logic [BIN_W-1:0]      write_address;
  logic [31:0]           write_data;
  logic                  read_enable;
  logic                  read_buffer;
  logic [BIN_W-1:0]      read_address;
  logic [1:0][31:0]      read_data;

  bpa_chirp_input u_chirp_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .accept_enable (accept_enable),
    .clear_done    (clear_done),
    .drop          (drop),
    .chirp_start   (chirp_start),
    .buffer_release(buffer_release),
    .release_index (release_index),
    .chirp_ready   (chirp_ready),
    .chirp_buffer  (chirp_buffer),
    .chirp_position(chirp_position),
    .chirp_tag     (chirp_tag),
    .write_enable  (write_enable),
    .write_buffer  (write_buffer),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // top memory BIST
  logic             bist_en;
  logic [0:0]       bist_men;
  logic [0:0]       bist_wen;
  logic [0:0]       bist_ren;
  logic [8:0]       bist_addr;
  logic [31:0]      bist_din;
  logic [0:0][3:0][31:0] bist_dout;
  logic             top_bist_done;
  logic             top_bist_fail;

  bpa_range_buffer u_range_buffer (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (write_enable),
    .write_buffer (write_buffer),
    .write_address(write_address),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_buffer  (read_buffer),
    .read_address (read_address),
    .read_data    (read_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men[0]),
    .bist_wen     (bist_wen[0]),
    .bist_ren     (bist_ren[0]),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_dout    (bist_dout[0][1:0])
  );

  // rotator and broadcast
  logic                  group_taken;
  logic                  rotated_valid;
  logic [1:0]            rotated_lane;
  logic                  rotated_lane_valid;
  logic [31:0]           rotated_sample;
  logic                  rotated_group_end;
  logic                  rotated_first;
  logic                  rotated_last;
  logic [BIN_W-1:0]      rotated_bin;
  logic                  last_sent;

  bpa_rotator u_rotator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (chirp_start),
    .start_buffer  (chirp_buffer),
    .window_first  (active_first),
    .window_count  (active_count),
    .phase_first   (active_phase),
    .phase_step    (active_step),
    .read_enable   (read_enable),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .read_data     (read_data),
    .buffer_release(buffer_release),
    .release_index (release_index),
    .group_taken   (group_taken),
    .out_valid     (rotated_valid),
    .out_lane      (rotated_lane),
    .out_lane_valid(rotated_lane_valid),
    .out_sample    (rotated_sample),
    .out_group_end (rotated_group_end),
    .out_first     (rotated_first),
    .out_last      (rotated_last),
    .out_bin       (rotated_bin)
  );

  logic [COORD_W-1:0]    snap_r0;
  logic [COORD_W-1:0]    snap_y0;
  logic [1:0]            snap_pitch;
  logic [COORD_W-1:0]    snap_dcol;
  logic [COLUMN_W-1:0]   snap_base;
  logic                  snap_leave;
  logic [5:0]            snap_leave_slot;
  logic [POSITION_W-1:0] snap_position;

  logic [PARTITIONS-1:0]                  bc_valid;
  logic [PARTITIONS-1:0]                  bc_ready;
  logic [PARTITIONS-1:0]                  bc_first;
  logic [PARTITIONS-1:0]                  bc_last;
  logic [PARTITIONS-1:0][LANES-1:0]       bc_mask;
  logic [PARTITIONS-1:0][BIN_W-1:0]       bc_bin;
  logic [PARTITIONS-1:0][32*LANES-1:0]    bc_sample;
  logic [PARTITIONS-1:0][POSITION_W-1:0]  bc_position;
  logic [PARTITIONS-1:0][COORD_W-1:0]     cfg_r0;
  logic [PARTITIONS-1:0][COORD_W-1:0]     cfg_y0;
  logic [PARTITIONS-1:0][1:0]             cfg_pitch;
  logic [PARTITIONS-1:0][COORD_W-1:0]     cfg_dcol;
  logic [PARTITIONS-1:0][COLUMN_W-1:0]    slot_base;
  logic [PARTITIONS-1:0][SLOTS-1:0]       slot_active;

  bpa_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (rotated_valid),
    .in_lane        (rotated_lane),
    .in_lane_valid  (rotated_lane_valid),
    .in_sample      (rotated_sample),
    .in_group_end   (rotated_group_end),
    .in_first       (rotated_first),
    .in_last        (rotated_last),
    .in_bin         (rotated_bin),
    .group_taken    (group_taken),
    .snap_r0        (snap_r0),
    .snap_y0        (snap_y0),
    .snap_pitch     (snap_pitch),
    .snap_dcol      (snap_dcol),
    .snap_base      (snap_base),
    .snap_leave     (snap_leave),
    .snap_leave_slot(snap_leave_slot),
    .snap_position  (snap_position),
    .clear_done     (clear_done),
    .last_sent      (last_sent),
    .bc_valid       (bc_valid),
    .bc_ready       (bc_ready),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_mask        (bc_mask),
    .bc_bin         (bc_bin),
    .bc_sample      (bc_sample),
    .bc_position    (bc_position),
    .cfg_r0         (cfg_r0),
    .cfg_y0         (cfg_y0),
    .cfg_pitch      (cfg_pitch),
    .cfg_dcol       (cfg_dcol),
    .slot_base      (slot_base),
    .slot_active    (slot_active)
  );

  // chirp sequencer
  logic [PARTITIONS-1:0] chirp_done;
  logic                  retire_start;
  logic [5:0]            retire_ring_slot;
  logic                  retire_busy;
  logic                  retire_finished;

  bpa_scroll_ctrl u_scroll_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clear_done      (clear_done),
    .chirp_ready     (chirp_ready),
    .chirp_position  (chirp_position),
    .chirp_tag       (chirp_tag),
    .chirp_start     (chirp_start),
    .last_sent       (last_sent),
    .scroll_request  (scroll_request),
    .auto_scroll     (auto_scroll),
    .lead            (lead),
    .active_r0       (active_r0),
    .active_y0       (active_y0),
    .active_pitch    (active_pitch),
    .active_dcol     (active_dcol),
    .base            (base),
    .pending         (pending),
    .scattering      (scattering),
    .retiring        (retiring),
    .scroll_lost     (scroll_lost),
    .chirp_complete  (chirp_complete),
    .complete_tag    (complete_tag),
    .snap_r0         (snap_r0),
    .snap_y0         (snap_y0),
    .snap_pitch      (snap_pitch),
    .snap_dcol       (snap_dcol),
    .snap_base       (snap_base),
    .snap_leave      (snap_leave),
    .snap_leave_slot (snap_leave_slot),
    .snap_position   (snap_position),
    .chirp_done      (chirp_done),
    .retire_start    (retire_start),
    .retire_ring_slot(retire_ring_slot),
    .retire_finished (retire_finished)
  );

  // output side
  logic [PARTITIONS-1:0]             retire_req;
  logic [3:0]                        retire_slot;
  logic [PARTITIONS-1:0]             retire_done;
  logic [PARTITIONS-1:0]             ret_ready;
  logic [PARTITIONS-1:0]             ret_valid;
  logic [PARTITIONS-1:0]             ret_last;
  logic [PARTITIONS-1:0][DATA_W-1:0] ret_data;

  bpa_output_path u_output_path (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .retire_start    (retire_start),
    .retire_ring_slot(retire_ring_slot),
    .retire_busy     (retire_busy),
    .retire_finished (retire_finished),
    .column_written  (column_written),
    .retire_req      (retire_req),
    .retire_slot     (retire_slot),
    .retire_done     (retire_done),
    .ret_ready       (ret_ready),
    .ret_valid       (ret_valid),
    .ret_last        (ret_last),
    .ret_data        (ret_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .bist_en         (bist_en),
    .bist_men        (bist_men[0]),
    .bist_wen        (bist_wen[0]),
    .bist_ren        (bist_ren[0]),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_dout       (bist_dout[0][3:2])
  );

  bpa_mbist #(
    .MEMS (4),
    .PORTS(1)
  ) u_mbist (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .start    (bist_mode),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_dout(bist_dout),
    .done     (top_bist_done),
    .fail     (top_bist_fail)
  );

  // partitions
  logic [PARTITIONS-1:0] part_bist_done;
  logic [PARTITIONS-1:0] part_bist_fail;

  bpa_partition u_part0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bc_valid     (bc_valid[0]),
    .bc_ready     (bc_ready[0]),
    .bc_first     (bc_first[0]),
    .bc_last      (bc_last[0]),
    .bc_mask      (bc_mask[0]),
    .bc_bin       (bc_bin[0]),
    .bc_sample    (bc_sample[0]),
    .bc_position  (bc_position[0]),
    .cfg_r0       (cfg_r0[0]),
    .cfg_y0       (cfg_y0[0]),
    .cfg_pitch    (cfg_pitch[0]),
    .cfg_dcol     (cfg_dcol[0]),
    .cfg_partition(2'd0),
    .slot_base    (slot_base[0]),
    .slot_active  (slot_active[0]),
    .retire_req   (retire_req[0]),
    .retire_slot  (retire_slot),
    .retire_done  (retire_done[0]),
    .chirp_done   (chirp_done[0]),
    .ret_valid    (ret_valid[0]),
    .ret_ready    (ret_ready[0]),
    .ret_last     (ret_last[0]),
    .ret_data     (ret_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .bist_mode    (bist_mode),
    .bist_done    (part_bist_done[0]),
    .bist_fail    (part_bist_fail[0])
  );

  bpa_partition u_part1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bc_valid     (bc_valid[1]),
    .bc_ready     (bc_ready[1]),
    .bc_first     (bc_first[1]),
    .bc_last      (bc_last[1]),
    .bc_mask      (bc_mask[1]),
    .bc_bin       (bc_bin[1]),
    .bc_sample    (bc_sample[1]),
    .bc_position  (bc_position[1]),
    .cfg_r0       (cfg_r0[1]),
    .cfg_y0       (cfg_y0[1]),
    .cfg_pitch    (cfg_pitch[1]),
    .cfg_dcol     (cfg_dcol[1]),
    .cfg_partition(2'd1),
    .slot_base    (slot_base[1]),
    .slot_active  (slot_active[1]),
    .retire_req   (retire_req[1]),
    .retire_slot  (retire_slot),
    .retire_done  (retire_done[1]),
    .chirp_done   (chirp_done[1]),
    .ret_valid    (ret_valid[1]),
    .ret_ready    (ret_ready[1]),
    .ret_last     (ret_last[1]),
    .ret_data     (ret_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .bist_mode    (bist_mode),
    .bist_done    (part_bist_done[1]),
    .bist_fail    (part_bist_fail[1])
  );

  bpa_partition u_part2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bc_valid     (bc_valid[2]),
    .bc_ready     (bc_ready[2]),
    .bc_first     (bc_first[2]),
    .bc_last      (bc_last[2]),
    .bc_mask      (bc_mask[2]),
    .bc_bin       (bc_bin[2]),
    .bc_sample    (bc_sample[2]),
    .bc_position  (bc_position[2]),
    .cfg_r0       (cfg_r0[2]),
    .cfg_y0       (cfg_y0[2]),
    .cfg_pitch    (cfg_pitch[2]),
    .cfg_dcol     (cfg_dcol[2]),
    .cfg_partition(2'd2),
    .slot_base    (slot_base[2]),
    .slot_active  (slot_active[2]),
    .retire_req   (retire_req[2]),
    .retire_slot  (retire_slot),
    .retire_done  (retire_done[2]),
    .chirp_done   (chirp_done[2]),
    .ret_valid    (ret_valid[2]),
    .ret_ready    (ret_ready[2]),
    .ret_last     (ret_last[2]),
    .ret_data     (ret_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .bist_mode    (bist_mode),
    .bist_done    (part_bist_done[2]),
    .bist_fail    (part_bist_fail[2])
  );

  bpa_partition u_part3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bc_valid     (bc_valid[3]),
    .bc_ready     (bc_ready[3]),
    .bc_first     (bc_first[3]),
    .bc_last      (bc_last[3]),
    .bc_mask      (bc_mask[3]),
    .bc_bin       (bc_bin[3]),
    .bc_sample    (bc_sample[3]),
    .bc_position  (bc_position[3]),
    .cfg_r0       (cfg_r0[3]),
    .cfg_y0       (cfg_y0[3]),
    .cfg_pitch    (cfg_pitch[3]),
    .cfg_dcol     (cfg_dcol[3]),
    .cfg_partition(2'd3),
    .slot_base    (slot_base[3]),
    .slot_active  (slot_active[3]),
    .retire_req   (retire_req[3]),
    .retire_slot  (retire_slot),
    .retire_done  (retire_done[3]),
    .chirp_done   (chirp_done[3]),
    .ret_valid    (ret_valid[3]),
    .ret_ready    (ret_ready[3]),
    .ret_last     (ret_last[3]),
    .ret_data     (ret_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .bist_mode    (bist_mode),
    .bist_done    (part_bist_done[3]),
    .bist_fail    (part_bist_fail[3])
  );
  // the top's own chains are stitched in the netlist
  assign scan_out[9:8] = 2'b00;

  // BIST result
  logic [PARTITIONS-1:0] part_done_q;
  logic [PARTITIONS-1:0] part_fail_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_done_q <= '0;
      part_fail_q <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      part_done_q <= part_bist_done;
      part_fail_q <= part_bist_fail;
      bist_done <= top_bist_done && (&part_done_q);
      bist_fail <= top_bist_fail || (|part_fail_q);
    end
  end

endmodule
