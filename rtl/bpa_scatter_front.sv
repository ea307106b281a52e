module bpa_scatter_front
  import bpa_pkg::*;
  import bpa_isqrt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // broadcast
  input  logic                         bc_valid,
  output logic                         bc_ready,
  input  logic                         bc_first,
  input  logic                         bc_last,
  input  logic [LANES-1:0]             bc_mask,
  input  logic [BIN_W-1:0]             bc_bin,
  input  logic [32*LANES-1:0]          bc_sample,
  input  logic [POSITION_W-1:0]        bc_position,

  // configuration and slot state
  input  logic [COORD_W-1:0]           cfg_r0,
  input  logic [COORD_W-1:0]           cfg_y0,
  input  logic [1:0]                   cfg_pitch,
  input  logic [COORD_W-1:0]           cfg_dcol,
  input  logic [1:0]                   cfg_partition,
  input  logic [COLUMN_W-1:0]          slot_base,
  input  logic [SLOTS-1:0]             slot_active,

  // requests to the lane queues
  output logic [LANES-1:0]             req_valid,
  output logic [LANES-1:0][1:0]        req_bank,
  output logic [LANES-1:0][8:0]        req_addr,
  output logic [LANES-1:0][31:0]       req_sample,
  output logic [LANES-1:0][STEP_W-1:0] req_step,
  output logic [LANES-1:0]             req_tagged,
  output logic [LANES-1:0][STEP_W-1:0] req_wait_step,
  output logic                         req_epoch,
  output logic                         chirp_end,
  output logic                         chirp_end_epoch,
  input  logic                         queue_ready,
  input  logic                         clear_done
);

  localparam int ROOT_LATENCY = isqrt_latency(33);

  logic advance;

  assign advance = queue_ready;

  // group store
  logic                         walk_available;
  logic                         walk_first;
  logic                         walk_last;
  logic [1:0]                   walk_group;
  logic                         ahead_available;
  logic                         ahead_first;
  logic                         walk_done;
  logic [1:0]                   read_group;
  logic [LANES-1:0]             read_mask;
  logic [12:0]                  read_range;
  logic [24:0]                  read_square;
  logic                         release_group;
  logic                         release_chirp;
  logic [LANES-1:0][31:0]       exit_sample;
  logic [2:0][COORD_W-1:0]      chirp_y0;
  logic [2:0][1:0]              chirp_pitch;
  logic [2:0][COORD_W-1:0]      chirp_dcol;
  logic [2:0][COLUMN_W-1:0]     chirp_base;
  logic [2:0][POSITION_W-1:0]   chirp_position;
  logic [2:0][SLOTS-1:0]        chirp_active;
  logic [1:0]                   partition;

  bpa_group_fifo u_group_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear_done     (clear_done),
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
    .cfg_partition  (cfg_partition),
    .slot_base      (slot_base),
    .slot_active    (slot_active),
    .walk_available (walk_available),
    .walk_first     (walk_first),
    .walk_last      (walk_last),
    .walk_group     (walk_group),
    .ahead_available(ahead_available),
    .ahead_first    (ahead_first),
    .walk_done      (walk_done),
    .read_group     (read_group),
    .read_mask      (read_mask),
    .read_range     (read_range),
    .read_square    (read_square),
    .release_group  (release_group),
    .release_chirp  (release_chirp),
    .exit_sample    (exit_sample),
    .chirp_y0       (chirp_y0),
    .chirp_pitch    (chirp_pitch),
    .chirp_dcol     (chirp_dcol),
    .chirp_base     (chirp_base),
    .chirp_position (chirp_position),
    .chirp_active   (chirp_active),
    .partition      (partition)
  );

  // slot walker
  logic        issue_step;
  logic        issue_group_end;
  logic        issue_chirp_end;
  logic [3:0]  issue_slot;
  logic        issue_epoch;
  logic [1:0]  issue_set;
  logic        issue_fresh;
  logic        column_reach;
  logic [29:0] column_square;

  bpa_slot_walker u_slot_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .walk_available (walk_available),
    .walk_first     (walk_first),
    .walk_last      (walk_last),
    .walk_group     (walk_group),
    .ahead_available(ahead_available),
    .ahead_first    (ahead_first),
    .walk_done      (walk_done),
    .chirp_dcol     (chirp_dcol),
    .chirp_base     (chirp_base),
    .chirp_position (chirp_position),
    .chirp_active   (chirp_active),
    .partition      (partition),
    .issue_step     (issue_step),
    .issue_group_end(issue_group_end),
    .issue_chirp_end(issue_chirp_end),
    .issue_slot     (issue_slot),
    .issue_group    (read_group),
    .issue_epoch    (issue_epoch),
    .issue_set      (issue_set),
    .issue_fresh    (issue_fresh),
    .column_reach   (column_reach),
    .column_square  (column_square)
  );

  // step fields beside the lanes, one entry per lane stage
  localparam int DEPTH = ROOT_LATENCY + 3;

  logic [DEPTH-1:0] side_step;
  logic [DEPTH-1:0] side_group_end;
  logic [DEPTH-1:0] side_chirp_end;
  logic [DEPTH-1:0] side_epoch;
  logic [DEPTH-1:0] side_fresh;
  logic [DEPTH-1:0][3:0] side_slot;
  logic [DEPTH-1:0][1:0] side_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_step <= '0;
      side_group_end <= '0;
      side_chirp_end <= '0;
    end else if (advance) begin
      side_step <= {side_step[DEPTH-2:0], issue_step};
      side_group_end <= {side_group_end[DEPTH-2:0], issue_group_end};
      side_chirp_end <= {side_chirp_end[DEPTH-2:0], issue_chirp_end};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      side_epoch <= {side_epoch[DEPTH-2:0], issue_epoch};
      side_fresh <= {side_fresh[DEPTH-2:0], issue_fresh};
      side_slot <= {side_slot[DEPTH-2:0], issue_slot};
      side_set <= {side_set[DEPTH-2:0], issue_set};
    end
  end

  // scatter lanes
  logic [COORD_W-1:0]   root_y0;
  logic [1:0]           root_pitch;
  logic [LANES-1:0]     row_valid;
  logic [LANES-1:0][6:0] row;

  assign root_y0 = chirp_y0[side_set[DEPTH-2]];
  assign root_pitch = chirp_pitch[side_set[DEPTH-2]];

  // squares shared by the lanes
  logic [24:0] range_square;
  logic [29:0] distance_square;

  always_ff @(posedge clk) begin
    if (advance) begin
      range_square <= read_square;
      distance_square <= column_square;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    bpa_scatter_lane #(
      .LANE(k)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .advance        (advance),
      .valid_in       (issue_step && column_reach && read_mask[k]),
      .range          (read_range),
      .range_square   (range_square),
      .distance_square(distance_square),
      .y0             (root_y0),
      .pitch          (root_pitch),
      .row_valid      (row_valid[k]),
      .row            (row[k])
    );
  end

  // step numbers at the exit follow the issue order
  logic [STEP_W-1:0] exit_step;
  logic              row_step;
  logic              row_fresh;
  logic [3:0]        row_slot;

  assign row_step = side_step[DEPTH-1];
  assign row_fresh = side_fresh[DEPTH-1];
  assign row_slot = side_slot[DEPTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_step <= '0;
    end else if (advance && row_step) begin
      exit_step <= exit_step + STEP_W'(1);
    end
  end

  // earlier request to the same pixel
  logic              previous_valid;
  logic [6:0]        previous_row;
  logic [STEP_W-1:0] previous_step;

  bpa_row_table u_row_table (
    .clk        (clk),
    .slot       (row_slot),
    .write      (advance && row_step),
    .write_valid(row_valid[LANES-1]),
    .write_row  (row[LANES-1]),
    .write_step (exit_step),
    .read_valid (previous_valid),
    .read_row   (previous_row),
    .read_step  (previous_step)
  );

  logic [LANES-1:0] pixel_wait;

  assign pixel_wait[0] = row_valid[0] && previous_valid && !row_fresh && (row[0] == previous_row);

  for (genvar k = 1; k < LANES; k++) begin : g_tag
    assign pixel_wait[k] = row_valid[k] && row_valid[k-1] && (row[k] == row[k-1]);
  end

  // request register, presented while the queues have room
  logic [LANES-1:0] out_valid;
  logic             out_group_end;
  logic             out_chirp_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_group_end <= 1'b0;
      out_chirp_end <= 1'b0;
    end else if (advance) begin
      out_valid <= row_valid & {LANES{row_step}};
      out_group_end <= side_group_end[DEPTH-1];
      out_chirp_end <= side_chirp_end[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      req_epoch <= side_epoch[DEPTH-1];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_request
    logic [6:0] lane_row;

    assign lane_row = row[k];

    always_ff @(posedge clk) begin
      if (advance) begin
        req_bank[k] <= lane_row[1:0];
        req_addr[k] <= {row_slot, lane_row[6:2]};
        req_step[k] <= exit_step;
        req_tagged[k] <= pixel_wait[k];
        req_wait_step[k] <= (k == 0) ? previous_step : exit_step;
      end
    end
  end

  assign req_valid = out_valid & {LANES{queue_ready}};
  assign req_sample = exit_sample;
  assign chirp_end = out_chirp_end && queue_ready;
  assign chirp_end_epoch = req_epoch;
  assign release_group = out_group_end && queue_ready;
  assign release_chirp = chirp_end;

endmodule
