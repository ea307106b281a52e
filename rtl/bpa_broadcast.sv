module bpa_broadcast
  import bpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // rotated samples
  input  logic                in_valid,
  input  logic [1:0]          in_lane,
  input  logic                in_lane_valid,
  input  logic [31:0]         in_sample,
  input  logic                in_group_end,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [BIN_W-1:0]    in_bin,
  output logic                group_taken,

  // chirp snapshot
  input  logic [COORD_W-1:0]    snap_r0,
  input  logic [COORD_W-1:0]    snap_y0,
  input  logic [1:0]            snap_pitch,
  input  logic [COORD_W-1:0]    snap_dcol,
  input  logic [COLUMN_W-1:0]   snap_base,
  input  logic                  snap_leave,
  input  logic [5:0]            snap_leave_slot,
  input  logic [POSITION_W-1:0] snap_position,

  // sequencer
  output logic        clear_done,
  output logic        last_sent,

  // partitions
  output logic [PARTITIONS-1:0]                  bc_valid,
  input  logic [PARTITIONS-1:0]                  bc_ready,
  output logic [PARTITIONS-1:0]                  bc_first,
  output logic [PARTITIONS-1:0]                  bc_last,
  output logic [PARTITIONS-1:0][LANES-1:0]       bc_mask,
  output logic [PARTITIONS-1:0][BIN_W-1:0]       bc_bin,
  output logic [PARTITIONS-1:0][32*LANES-1:0]    bc_sample,
  output logic [PARTITIONS-1:0][POSITION_W-1:0]  bc_position,
  output logic [PARTITIONS-1:0][COORD_W-1:0]     cfg_r0,
  output logic [PARTITIONS-1:0][COORD_W-1:0]     cfg_y0,
  output logic [PARTITIONS-1:0][1:0]             cfg_pitch,
  output logic [PARTITIONS-1:0][COORD_W-1:0]     cfg_dcol,
  output logic [PARTITIONS-1:0][COLUMN_W-1:0]    slot_base,
  output logic [PARTITIONS-1:0][SLOTS-1:0]       slot_active
);

  // group assembly
  logic [LANES-1:0][31:0] assembly_sample;
  logic [LANES-1:0] assembly_mask;
  logic assembly_full;
  logic assembly_first;
  logic assembly_last;
  logic [BIN_W-1:0] assembly_bin;

  // group waiting to be sent
  logic [LANES-1:0][31:0] group_sample;
  logic [LANES-1:0] group_mask;
  logic group_full;
  logic group_first;
  logic group_last;
  logic [BIN_W-1:0] group_bin;

  logic send;
  logic move;
  logic [1:0] gap;
  logic [PARTITIONS-1:0] ready_q;
  logic [PARTITIONS-1:0] ready_seen;

  assign move = assembly_full && (!group_full || send);

  always_ff @(posedge clk) begin
    if (in_valid && in_lane_valid) begin
      assembly_sample[in_lane] <= in_sample;
    end

    if (in_valid && in_group_end) begin
      assembly_bin <= in_bin;
    end

    if (move) begin
      group_sample <= assembly_sample;
      group_bin <= assembly_bin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_mask <= '0;
      assembly_full <= 1'b0;
      assembly_first <= 1'b0;
      assembly_last <= 1'b0;
      group_mask <= '0;
      group_full <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else begin
      if (in_valid) begin
        assembly_mask[in_lane] <= in_lane_valid;
      end

      if (in_valid && in_group_end) begin
        assembly_first <= in_first;
        assembly_last <= in_last;
      end

      if (move) begin
        group_mask <= assembly_mask;
        group_first <= assembly_first;
        group_last <= assembly_last;
      end

      if (in_valid && in_group_end) begin
        assembly_full <= 1'b1;
      end else if (move) begin
        assembly_full <= 1'b0;
      end

      if (move) begin
        group_full <= 1'b1;
      end else if (send) begin
        group_full <= 1'b0;
      end
    end
  end

  // flow control
  // a send waits for all four readies and keeps four cycles between groups,
  // which the partitions' two-group margin assumes
  assign send = group_full && (&ready_q) && (gap == 2'd0);
  assign group_taken = send;
  assign last_sent = send && group_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 2'd0;
      ready_q <= '0;
      ready_seen <= '0;
      clear_done <= 1'b0;
    end else begin
      if (send) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      ready_q <= bc_ready;
      ready_seen <= ready_seen | ready_q;
      clear_done <= &ready_seen;
    end
  end

  // output stage
  // one register set drives all four partitions, because synthesis would
  // merge copies with the same inputs
  logic valid_q;
  logic first_q;
  logic last_q;
  logic [LANES-1:0] mask_q;
  logic [BIN_W-1:0] bin_q;
  logic [32*LANES-1:0] sample_q;
  logic [POSITION_W-1:0] position_q;
  logic [COORD_W-1:0] r0_q;
  logic [COORD_W-1:0] y0_q;
  logic [1:0] pitch_q;
  logic [COORD_W-1:0] dcol_q;
  logic [COLUMN_W-1:0] base_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      mask_q <= '0;
    end else begin
      valid_q <= send;
      first_q <= group_first;
      last_q <= group_last;
      mask_q <= group_mask;
    end
  end

  always_ff @(posedge clk) begin
    bin_q <= group_bin;
    sample_q <= group_sample;
    position_q <= snap_position;
    r0_q <= snap_r0;
    y0_q <= snap_y0;
    pitch_q <= snap_pitch;
    dcol_q <= snap_dcol;
    base_q <= snap_base;
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic [SLOTS-1:0] leaving;

    always_comb begin
      leaving = '0;
      if (snap_leave && snap_leave_slot[1:0] == 2'(p)) begin
        leaving[snap_leave_slot[5:2]] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      slot_active[p] <= ~leaving;
    end

    assign bc_valid[p] = valid_q;
    assign bc_first[p] = first_q;
    assign bc_last[p] = last_q;
    assign bc_mask[p] = mask_q;
    assign bc_bin[p] = bin_q;
    assign bc_sample[p] = sample_q;
    assign bc_position[p] = position_q;
    assign cfg_r0[p] = r0_q;
    assign cfg_y0[p] = y0_q;
    assign cfg_pitch[p] = pitch_q;
    assign cfg_dcol[p] = dcol_q;
    assign slot_base[p] = base_q;
  end

endmodule
