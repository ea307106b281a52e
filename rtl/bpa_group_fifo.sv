module bpa_group_fifo
  import bpa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear_done,

  // broadcast and configuration ports
  input  logic                         bc_valid,
  output logic                         bc_ready,
  input  logic                         bc_first,
  input  logic                         bc_last,
  input  logic [LANES-1:0]             bc_mask,
  input  logic [BIN_W-1:0]             bc_bin,
  input  logic [32*LANES-1:0]          bc_sample,
  input  logic [POSITION_W-1:0]        bc_position,
  input  logic [COORD_W-1:0]           cfg_r0,
  input  logic [COORD_W-1:0]           cfg_y0,
  input  logic [1:0]                   cfg_pitch,
  input  logic [COORD_W-1:0]           cfg_dcol,
  input  logic [1:0]                   cfg_partition,
  input  logic [COLUMN_W-1:0]          slot_base,
  input  logic [SLOTS-1:0]             slot_active,

  // walker side
  output logic                         walk_available,
  output logic                         walk_first,
  output logic                         walk_last,
  output logic [1:0]                   walk_group,
  output logic                         ahead_available,
  output logic                         ahead_first,
  input  logic                         walk_done,

  // group values for the lanes
  input  logic [1:0]                   read_group,
  output logic [LANES-1:0]             read_mask,
  output logic [12:0]                  read_range,
  output logic [24:0]                  read_square,

  // pipeline exit
  input  logic                         release_group,
  input  logic                         release_chirp,
  output logic [LANES-1:0][31:0]       exit_sample,

  // chirp configuration, one set for each of three chirps held
  output logic [2:0][COORD_W-1:0]      chirp_y0,
  output logic [2:0][1:0]              chirp_pitch,
  output logic [2:0][COORD_W-1:0]      chirp_dcol,
  output logic [2:0][COLUMN_W-1:0]     chirp_base,
  output logic [2:0][POSITION_W-1:0]   chirp_position,
  output logic [2:0][SLOTS-1:0]        chirp_active,
  output logic [1:0]                   partition
);

  localparam int GROUPS = 4;

  // input register stage
  logic                  in_valid;
  logic                  in_first;
  logic                  in_last;
  logic [LANES-1:0]      in_mask;
  logic [BIN_W-1:0]      in_bin;
  logic [32*LANES-1:0]   in_sample;
  logic [POSITION_W-1:0] in_position;
  logic [COORD_W-1:0]    in_r0;
  logic [COORD_W-1:0]    in_y0;
  logic [1:0]            in_pitch;
  logic [COORD_W-1:0]    in_dcol;
  logic [COLUMN_W-1:0]   in_base;
  logic [SLOTS-1:0]      in_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= bc_first;
    in_last <= bc_last;
    in_mask <= bc_mask;
    in_bin <= bc_bin;
    in_sample <= bc_sample;
    in_position <= bc_position;
    in_r0 <= cfg_r0;
    in_y0 <= cfg_y0;
    in_pitch <= cfg_pitch;
    in_dcol <= cfg_dcol;
    in_base <= slot_base;
    in_active <= slot_active;
    partition <= cfg_partition;
  end

  // pointers carry one wrap bit
  logic [2:0] write_pointer;
  logic [2:0] ready_pointer;
  logic [2:0] walk_pointer;
  logic [2:0] free_pointer;
  logic [2:0] held;
  logic [2:0] held_next;

  assign held = write_pointer - free_pointer;
  assign held_next = held + 3'(in_valid) - 3'(release_group);

  // chirp configuration capture
  logic [1:0]          accept_set;
  logic [1:0]          next_set;
  logic [COORD_W-1:0]  range_offset;
  logic [1:0]          chirps_held;
  logic [1:0]          chirps_next;
  logic                expect_first;
  logic                expect_first_next;

  assign next_set = (accept_set == 2'd2) ? 2'd0 : accept_set + 2'd1;
  assign chirps_next = chirps_held + 2'(in_valid && in_first) - 2'(release_chirp);
  assign expect_first_next = in_valid ? in_last : expect_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_set <= 2'd0;
      chirps_held <= 2'd0;
      expect_first <= 1'b1;
      bc_ready <= 1'b0;
    end else begin
      if (in_valid && in_first) begin
        accept_set <= next_set;
      end
      chirps_held <= chirps_next;
      expect_first <= expect_first_next;

      // Ready promises room for two more groups, one of which the top may
      // send before it sees this flop. Either may start a chirp, and each
      // chirp holds one of the three configuration sets until its last step
      // leaves the lanes.
      bc_ready <= clear_done
                  && (held_next <= 3'(GROUPS - 2))
                  && (!expect_first_next || chirps_next <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      range_offset <= in_r0;
      chirp_y0[next_set] <= in_y0;
      chirp_pitch[next_set] <= (in_pitch == 2'd3) ? 2'd2 : in_pitch;
      chirp_dcol[next_set] <= in_dcol;
      chirp_base[next_set] <= in_base;
      chirp_position[next_set] <= in_position;
      chirp_active[next_set] <= in_active;
    end
  end

  // group store
  logic [GROUPS-1:0]                 store_first;
  logic [GROUPS-1:0]                 store_last;
  logic [GROUPS-1:0][LANES-1:0]      store_mask;
  logic [GROUPS-1:0][12:0]           store_range;
  logic [GROUPS-1:0][24:0]           store_square;
  logic [GROUPS-1:0][LANES-1:0][31:0] store_sample;

  logic [12:0] range;

  assign range = 13'(in_first ? in_r0 : range_offset) + 13'(in_bin);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      store_first[write_pointer[1:0]] <= in_first;
      store_last[write_pointer[1:0]] <= in_last;
      store_mask[write_pointer[1:0]] <= in_mask;
      store_range[write_pointer[1:0]] <= range;
      store_sample[write_pointer[1:0]] <= in_sample;
    end
  end

  // square of the lane 0 range, split on bit 6
  logic        square_valid;
  logic [1:0]  square_entry;
  logic [13:0] high_high;
  logic [12:0] high_low;
  logic [11:0] low_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_entry <= write_pointer[1:0];
    high_high <= range[12:6] * range[12:6];
    high_low <= range[12:6] * range[5:0];
    low_low <= range[5:0] * range[5:0];
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      store_square[square_entry] <= (25'(high_high) << 12) + (25'(high_low) << 7) + 25'(low_low);
    end
  end

  // pointer updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      ready_pointer <= 3'd0;
      walk_pointer <= 3'd0;
      free_pointer <= 3'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (square_valid) begin
        ready_pointer <= ready_pointer + 3'd1;
      end
      if (walk_done) begin
        walk_pointer <= walk_pointer + 3'd1;
      end
      if (release_group) begin
        free_pointer <= free_pointer + 3'd1;
      end
    end
  end

  // walker view
  logic [2:0] ahead_pointer;

  assign ahead_pointer = walk_pointer + 3'd1;
  assign walk_available = (ready_pointer != walk_pointer);
  assign walk_first = store_first[walk_pointer[1:0]];
  assign walk_last = store_last[walk_pointer[1:0]];
  assign walk_group = walk_pointer[1:0];
  assign ahead_available = walk_available && (ready_pointer != ahead_pointer);
  assign ahead_first = store_first[ahead_pointer[1:0]];

  // lane view
  assign read_mask = store_mask[read_group];
  assign read_range = store_range[read_group];
  assign read_square = store_square[read_group];
  assign exit_sample = store_sample[free_pointer[1:0]];

endmodule
