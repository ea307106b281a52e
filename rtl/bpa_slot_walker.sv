module bpa_slot_walker
  import bpa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         advance,

  // group store
  input  logic                         walk_available,
  input  logic                         walk_first,
  input  logic                         walk_last,
  input  logic [1:0]                   walk_group,
  input  logic                         ahead_available,
  input  logic                         ahead_first,
  output logic                         walk_done,

  // chirp configuration, one set for each of three chirps held
  input  logic [2:0][COORD_W-1:0]      chirp_dcol,
  input  logic [2:0][COLUMN_W-1:0]     chirp_base,
  input  logic [2:0][POSITION_W-1:0]   chirp_position,
  input  logic [2:0][SLOTS-1:0]        chirp_active,
  input  logic [1:0]                   partition,

  // issued step
  output logic                         issue_step,
  output logic                         issue_group_end,
  output logic                         issue_chirp_end,
  output logic [3:0]                   issue_slot,
  output logic [1:0]                   issue_group,
  output logic                         issue_epoch,
  output logic [1:0]                   issue_set,
  output logic                         issue_fresh,
  output logic                         column_reach,
  output logic [29:0]                  column_square
);

  // walker state
  logic             loaded;
  logic             first_group;
  logic             walk_epoch;
  logic [1:0]       walk_set;
  logic [1:0]       next_set;
  logic [SLOTS-1:0] remaining;
  logic [SLOTS-1:0] active;
  logic [SLOTS-1:0] previous_active;
  logic [SLOTS-1:0] upcoming_active;
  logic [1:0]       following_set;

  // column table state
  logic             prep_pending;
  logic [1:0]       prep_set;
  logic [4:0]       prep_slot;
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0]        table_reach;
  logic [SLOTS-1:0][29:0]  table_square;
  logic             square_valid;
  logic [3:0]       square_slot;

  // slot choice
  logic             entering;
  logic             in_first;
  logic [SLOTS-1:0] mask;
  logic [SLOTS-1:0] lowest;
  logic [3:0]       slot;
  logic             empty;
  logic             last_slot;
  logic             table_ready;
  logic             issue;
  logic             marker;

  assign entering = !loaded && walk_first;
  assign next_set = (walk_set == 2'd2) ? 2'd0 : walk_set + 2'd1;
  assign in_first = loaded ? first_group : walk_first;
  assign following_set = (next_set == 2'd2) ? 2'd0 : next_set + 2'd1;
  assign mask = loaded ? remaining : (walk_first ? upcoming_active : active);
  // lowest remaining slot, from a prefix or of the lower slots
  logic [SLOTS-1:0] below;

  always_comb begin
    below = {mask[SLOTS-2:0], 1'b0};
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
  end

  assign lowest = mask & ~below;
  assign empty = (mask == '0);
  assign last_slot = ((mask & below) == '0);

  always_comb begin
    slot = 4'd0;
    for (int j = 0; j < SLOTS; j++) begin
      if (lowest[j]) begin
        slot = 4'(j);
      end
    end
  end

  // The first group of a chirp waits for its slot's table entry. Entries
  // are written in slot order, so any written slot in the mask means the
  // lowest one is written.
  assign table_ready = !in_first || ((prep_pending || loaded) && ((mask & written) != '0));
  assign issue = advance && walk_available && !empty && table_ready;
  assign marker = advance && walk_available && empty;
  assign walk_done = (issue && last_slot) || marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      first_group <= 1'b0;
      walk_epoch <= 1'b0;
      walk_set <= 2'd0;
      remaining <= '0;
      active <= '0;
      previous_active <= '0;
    end else begin
      if (issue || marker) begin
        loaded <= !walk_done;
        first_group <= in_first;
        remaining <= mask & ~lowest;
        if (entering) begin
          walk_epoch <= !walk_epoch;
          walk_set <= next_set;
          active <= upcoming_active;
          previous_active <= active;
        end
      end
    end
  end

  // The next chirp's slot mask is taken from its configuration set one
  // cycle ahead, to keep the set select out of the issue path. A set is
  // written at least a cycle before its first group can be walked.
  always_ff @(posedge clk) begin
    upcoming_active <= chirp_active[((issue || marker) && entering) ? following_set : next_set];
  end

  // issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step <= 1'b0;
      issue_group_end <= 1'b0;
      issue_chirp_end <= 1'b0;
    end else if (advance) begin
      issue_step <= issue;
      issue_group_end <= walk_done;
      issue_chirp_end <= walk_done && walk_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_slot <= slot;
      issue_group <= walk_group;
      issue_epoch <= entering ? !walk_epoch : walk_epoch;
      issue_set <= entering ? next_set : walk_set;
      issue_fresh <= in_first && !(entering ? active[slot] : previous_active[slot]);
    end
  end

  // table read for the step in the issue register
  assign column_reach = table_reach[issue_slot];
  assign column_square = table_square[issue_slot];

  // column table preparation
  // A chirp's table is prepared while the walker finishes the previous
  // chirp's last group. A slot enters the preparation only after that group
  // has issued it and the step has left the issue register, which reads the
  // table. A group that is both first and last still counts on its own
  // table, so it never starts the next one early.
  logic prep_idle;
  logic early_start;
  logic late_start;
  logic prep_start;
  logic prep_take;

  assign prep_idle = (&written) && !prep_pending;
  assign early_start = loaded && !first_group && walk_last && ahead_available && ahead_first;
  assign late_start = !loaded && walk_available && walk_first && !empty;
  assign prep_start = prep_idle && (early_start || late_start);
  assign prep_take = !prep_slot[4]
                     && !(prep_pending && loaded && remaining[prep_slot[3:0]])
                     && !(issue_step && issue_slot == prep_slot[3:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_pending <= 1'b0;
      prep_set <= 2'd0;
      prep_slot <= 5'd16;
      written <= '1;
    end else begin
      if (prep_start) begin
        prep_pending <= 1'b1;
        prep_set <= next_set;
        prep_slot <= 5'd0;
        written <= '0;
      end else begin
        if ((issue || marker) && entering) begin
          prep_pending <= 1'b0;
        end
        if (prep_take) begin
          prep_slot <= prep_slot + 5'd1;
        end
        if (square_valid) begin
          written[square_slot] <= 1'b1;
        end
      end
    end
  end

  // world column and offset
  logic [5:0]            ring_offset;
  logic [COLUMN_W-1:0]   column;
  logic [POSITION_W-1:0] offset;
  logic [3:0]            column_slot;
  logic [3:0]            offset_slot;
  logic                  column_valid;
  logic                  offset_valid;

  logic [COLUMN_W-1:0] prep_base;

  assign prep_base = chirp_base[prep_set];
  assign ring_offset = {prep_slot[3:0], partition} - prep_base[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      offset_valid <= 1'b0;
    end else begin
      column_valid <= prep_take;
      offset_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    column <= prep_base + COLUMN_W'(ring_offset);
    column_slot <= prep_slot[3:0];
    offset <= {column, 8'd0} - chirp_position[prep_set];
    offset_slot <= column_slot;
  end

  // along-track distance, dcol split on bit 6
  logic                  reach;
  logic [11:0]           dcol;
  logic signed [21:0]    product_high;
  logic signed [21:0]    product_low;
  logic                  product_reach;
  logic [3:0]            product_slot;
  logic                  product_valid;

  assign reach = (offset[23:15] == '0) || (offset[23:15] == '1);
  assign dcol = chirp_dcol[prep_set];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_high <= $signed(offset[15:0]) * $signed({1'b0, dcol[11:6]});
    product_low <= $signed(offset[15:0]) * $signed({1'b0, dcol[5:0]});
    product_reach <= reach;
    product_slot <= offset_slot;
  end

  logic signed [28:0] scaled;
  logic signed [16:0] along;
  logic [14:0]        distance;
  logic               distance_reach;
  logic [3:0]         distance_slot;
  logic               distance_valid;

  assign scaled = (29'(product_high) <<< 6) + 29'(product_low) + 29'sd2048;
  assign along = scaled[28:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    distance <= 15'(along[16] ? -along : along);
    distance_reach <= product_reach;
    distance_slot <= product_slot;
  end

  // square of the distance, split on bit 8
  logic [13:0] high_high;
  logic [14:0] high_low;
  logic [15:0] low_low;
  logic        square_reach;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= distance_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_high <= distance[14:8] * distance[14:8];
    high_low <= distance[14:8] * distance[7:0];
    low_low <= distance[7:0] * distance[7:0];
    square_reach <= distance_reach;
    square_slot <= distance_slot;
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      table_reach[square_slot] <= square_reach;
      table_square[square_slot] <= (30'(high_high) << 16) + (30'(high_low) << 9) + 30'(low_low);
    end
  end

endmodule
