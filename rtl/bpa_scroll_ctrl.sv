module bpa_scroll_ctrl
  import bpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // chirp input and broadcast
  input  logic                  clear_done,
  input  logic                  chirp_ready,
  input  logic [POSITION_W-1:0] chirp_position,
  input  logic [TAG_W-1:0]      chirp_tag,
  output logic                  chirp_start,
  input  logic                  last_sent,

  // registers
  input  logic                  scroll_request,
  input  logic                  auto_scroll,
  input  logic [COLUMN_W-1:0]   lead,
  input  logic [COORD_W-1:0]    active_r0,
  input  logic [COORD_W-1:0]    active_y0,
  input  logic [1:0]            active_pitch,
  input  logic [COORD_W-1:0]    active_dcol,
  output logic [COLUMN_W-1:0]   base,
  output logic [3:0]            pending,
  output logic                  scattering,
  output logic                  retiring,
  output logic                  scroll_lost,
  output logic                  chirp_complete,
  output logic [TAG_W-1:0]      complete_tag,

  // chirp snapshot
  output logic [COORD_W-1:0]    snap_r0,
  output logic [COORD_W-1:0]    snap_y0,
  output logic [1:0]            snap_pitch,
  output logic [COORD_W-1:0]    snap_dcol,
  output logic [COLUMN_W-1:0]   snap_base,
  output logic                  snap_leave,
  output logic [5:0]            snap_leave_slot,
  output logic [POSITION_W-1:0] snap_position,

  // partitions and output side
  input  logic [PARTITIONS-1:0] chirp_done,
  output logic                  retire_start,
  output logic [5:0]            retire_ring_slot,
  input  logic                  retire_finished
);

  // start sequence
  // the automatic scroll is judged two cycles before the start, so that the
  // chirp that a header belongs to is the one that takes its scroll
  logic broadcasting;
  logic [1:0] in_flight;
  logic retire_waiting;
  logic can_start;
  logic sum_stage;
  logic judge_stage;
  logic [COLUMN_W-1:0] scroll_threshold;
  logic [COLUMN_W-1:0] scroll_distance;
  logic auto_hit;
  logic take;

  assign can_start = clear_done && chirp_ready && !broadcasting && !retiring && (in_flight != 2'd2)
                     && !sum_stage && !judge_stage && !chirp_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_stage <= 1'b0;
      judge_stage <= 1'b0;
      chirp_start <= 1'b0;
    end else begin
      sum_stage <= can_start;
      judge_stage <= sum_stage;
      chirp_start <= judge_stage;
    end
  end

  always_ff @(posedge clk) begin
    scroll_threshold <= base + COLUMN_W'(pending) + lead;
  end

  assign scroll_distance = chirp_position[POSITION_W-1:8] - scroll_threshold;
  assign auto_hit = judge_stage && auto_scroll && !scroll_distance[COLUMN_W-1];
  assign take = chirp_start && (pending != 4'd0);

  // pending scrolls, the register write counted ahead of the automatic one
  logic [3:0] after_take;
  logic [3:0] after_write;
  logic write_lost;
  logic auto_lost;

  always_comb begin
    after_take = pending - 4'(take);
    write_lost = scroll_request && (after_take == 4'd15);
    after_write = after_take + 4'(scroll_request && !write_lost);
    auto_lost = auto_hit && (after_write == 4'd15);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      scroll_lost <= 1'b0;
      base <= '0;
    end else begin
      pending <= after_write + 4'(auto_hit && !auto_lost);
      scroll_lost <= write_lost || auto_lost;
      if (take) begin
        base <= base + COLUMN_W'(1);
      end
    end
  end

  // snapshot for the partitions, held until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_leave <= 1'b0;
    end else if (chirp_start) begin
      snap_leave <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (chirp_start) begin
      snap_r0 <= active_r0;
      snap_y0 <= active_y0;
      snap_pitch <= active_pitch;
      snap_dcol <= active_dcol;
      snap_base <= base + COLUMN_W'(take);
      snap_leave_slot <= base[5:0];
      snap_position <= chirp_position;
    end
  end

  // chirp and retire progress
  logic [PARTITIONS-1:0] done_q;
  logic [PARTITIONS-1:0][1:0] finished;
  logic [PARTITIONS-1:0] partition_finished;
  logic complete;
  logic [1:0][TAG_W-1:0] flight_tag;
  logic tag_write;
  logic tag_read;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_finished
    assign partition_finished[p] = (finished[p] != 2'd0);
  end

  assign complete = &partition_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= '0;
      finished <= '0;
      in_flight <= 2'd0;
      broadcasting <= 1'b0;
      retiring <= 1'b0;
      retire_waiting <= 1'b0;
      retire_start <= 1'b0;
      retire_ring_slot <= 6'd0;
      chirp_complete <= 1'b0;
      tag_write <= 1'b0;
      tag_read <= 1'b0;
    end else begin
      done_q <= chirp_done;
      for (int p = 0; p < PARTITIONS; p++) begin
        finished[p] <= finished[p] + 2'(done_q[p]) - 2'(complete);
      end

      in_flight <= in_flight + 2'(chirp_start) - 2'(complete);
      chirp_complete <= complete;

      if (chirp_start) begin
        broadcasting <= 1'b1;
        tag_write <= !tag_write;
      end else if (last_sent) begin
        broadcasting <= 1'b0;
      end

      if (complete) begin
        tag_read <= !tag_read;
      end

      // a retire may start once every earlier chirp has completed
      retire_start <= 1'b0;
      if (take) begin
        retiring <= 1'b1;
        retire_waiting <= 1'b1;
        retire_ring_slot <= base[5:0];
      end else if (retire_waiting && in_flight != 2'd2) begin
        retire_waiting <= 1'b0;
        retire_start <= 1'b1;
      end else if (retire_finished) begin
        retiring <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chirp_start) begin
      flight_tag[tag_write] <= chirp_tag;
    end

    if (complete) begin
      complete_tag <= flight_tag[tag_read];
    end
  end

  assign scattering = (in_flight != 2'd0);

endmodule
