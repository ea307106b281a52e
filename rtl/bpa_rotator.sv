module bpa_rotator
  import bpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // chirp start, with the active window and phase
  input  logic                start,
  input  logic                start_buffer,
  input  logic [BIN_W-1:0]    window_first,
  input  logic [COUNT_W-1:0]  window_count,
  input  logic [PHASE_W-1:0]  phase_first,
  input  logic [PHASE_W-1:0]  phase_step,

  // range-profile buffer
  output logic                read_enable,
  output logic                read_buffer,
  output logic [BIN_W-1:0]    read_address,
  input  logic [1:0][31:0]    read_data,
  output logic                buffer_release,
  output logic                release_index,

  // group credits returned by the broadcast
  input  logic                group_taken,

  // rotated samples
  output logic                out_valid,
  output logic [1:0]          out_lane,
  output logic                out_lane_valid,
  output logic [31:0]         out_sample,
  output logic                out_group_end,
  output logic                out_first,
  output logic                out_last,
  output logic [BIN_W-1:0]    out_bin
);

  localparam int GROUP_CREDITS = 2;

  typedef enum logic [1:0] {
    IDLE,
    INIT,
    RUN,
    RELEASE
  } state_t;

  typedef struct packed {
    logic             valid;
    logic             second;
    logic [1:0]       quadrant;
    logic [1:0]       lane;
    logic             lane_valid;
    logic             group_end;
    logic             first;
    logic             last;
    logic [BIN_W-1:0] bin;
  } item_t;

  // window reader
  state_t state;
  logic [3:0] init_step;
  logic [BIN_W-1:0] multiplier_bits;
  logic [PHASE_W-1:0] phase_base;
  logic [PHASE_W-1:0] increment;
  logic [PHASE_W-1:0] theta;
  logic [BIN_W-1:0] bin;
  logic [BIN_W-1:0] group_bin;
  logic [COUNT_W-1:0] remaining;
  logic [1:0] lane;
  logic second;
  logic first_group;
  logic in_group;
  logic buffer;
  logic [1:0] credits;

  logic [COUNT_W-1:0] count_rounded;
  logic [COUNT_W-1:0] count_room;
  logic [COUNT_W-1:0] count_effective;
  logic group_open;
  logic lane_valid;
  logic lane_end;
  logic last_group;
  logic issue;
  logic step_lane;

  assign count_rounded = {window_count[COUNT_W-1:2], 2'b00};
  assign count_room = COUNT_W'(WORDS) - COUNT_W'(window_first);
  assign count_effective = (count_rounded < count_room) ? count_rounded : count_room;

  assign group_open = (state == RUN) && !second && !in_group && (credits != 2'd0);
  assign issue = (state == RUN) && (in_group || group_open);
  assign lane_valid = (COUNT_W'(lane) < remaining);
  assign lane_end = (lane == 2'(LANES - 1));
  assign last_group = (remaining <= COUNT_W'(LANES));
  assign step_lane = issue && second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      init_step <= 4'd0;
      lane <= 2'd0;
      second <= 1'b0;
      in_group <= 1'b0;
      first_group <= 1'b0;
      remaining <= '0;
      buffer <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= INIT;
            init_step <= 4'd0;
            lane <= 2'd0;
            second <= 1'b0;
            in_group <= 1'b0;
            first_group <= 1'b1;
            remaining <= count_effective;
            buffer <= start_buffer;
          end
        end

        INIT: begin
          init_step <= init_step + 4'd1;
          if (init_step == 4'(BIN_W)) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (issue) begin
            second <= !second;
          end

          if (group_open) begin
            in_group <= 1'b1;
          end

          if (step_lane) begin
            if (lane_end) begin
              lane <= 2'd0;
              in_group <= 1'b0;
              first_group <= 1'b0;
              remaining <= last_group ? '0 : remaining - COUNT_W'(LANES);
              if (last_group) begin
                state <= RELEASE;
              end
            end else begin
              lane <= lane + 2'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // phase of the first bin, PHI0 + B0 * DPHI by shift and add
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      phase_base <= phase_first;
      increment <= phase_step;
      multiplier_bits <= window_first;
      bin <= window_first;
      group_bin <= window_first;
      theta <= '0;
    end else if (state == INIT) begin
      if (init_step == 4'(BIN_W)) begin
        theta <= theta + phase_base;
      end else begin
        theta <= {theta[PHASE_W-2:0], 1'b0} + (multiplier_bits[BIN_W-1] ? increment : '0);
        multiplier_bits <= {multiplier_bits[BIN_W-2:0], 1'b0};
      end
    end else if (step_lane) begin
      theta <= theta + increment;
      bin <= bin + BIN_W'(1);
      if (lane_end) begin
        group_bin <= bin + BIN_W'(1);
      end
    end
  end

  // group credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 2'(GROUP_CREDITS);
    end else begin
      credits <= credits - 2'(group_open) + 2'(group_taken);
    end
  end

  assign read_enable = issue && !second && lane_valid;
  assign read_buffer = buffer;
  assign read_address = bin;
  assign buffer_release = (state == RELEASE);
  assign release_index = buffer;

  // item pipeline, two items per sample
  // the first item carries T[m], the second T[256 - m]
  item_t item_s1;
  item_t item_s2;
  item_t item_s3;
  item_t item_s4;
  item_t item_s5;
  item_t item_s6;
  logic [7:0] offset_s1;
  logic [7:0] offset_s2;
  logic buffer_s1;
  logic buffer_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_s1 <= '0;
      item_s2 <= '0;
      item_s3 <= '0;
      item_s4 <= '0;
      item_s5 <= '0;
      item_s6 <= '0;
    end else begin
      item_s1.valid <= issue;
      item_s1.second <= second;
      item_s1.quadrant <= theta[15:14];
      item_s1.lane <= lane;
      item_s1.lane_valid <= lane_valid;
      item_s1.group_end <= lane_end;
      item_s1.first <= first_group;
      item_s1.last <= last_group;
      item_s1.bin <= group_bin;
      item_s2 <= item_s1;
      item_s3 <= item_s2;
      item_s4 <= item_s3;
      item_s5 <= item_s4;
      item_s6 <= item_s5;
    end
  end

  always_ff @(posedge clk) begin
    offset_s1 <= theta[13:6];
    offset_s2 <= offset_s1;
    buffer_s1 <= buffer;
    buffer_s2 <= buffer_s1;
  end

  // quarter-wave table
  logic [8:0] table_index;
  logic [14:0] table_value;
  logic [14:0] table_q;

  assign table_index = item_s2.second ? (9'd256 - 9'(offset_s2)) : 9'(offset_s2);

  bpa_sin_rom u_sin_rom (
    .index(table_index),
    .value(table_value)
  );

  always_ff @(posedge clk) begin
    table_q <= table_value;
  end

  // sample of the buffer being read, taken in its own stage to keep the
  // buffer select out of the multiplier path
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    sample <= read_data[buffer_s2];
  end

  // multipliers, split at bit 8 of the table value
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [23:0] low_i;
  logic signed [23:0] low_q;
  logic signed [22:0] high_i;
  logic signed [22:0] high_q;
  logic signed [30:0] product_i;
  logic signed [30:0] product_q;

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];

  always_ff @(posedge clk) begin
    low_i <= 24'(sample_i * $signed({1'b0, table_q[7:0]}));
    low_q <= 24'(sample_q * $signed({1'b0, table_q[7:0]}));
    high_i <= 23'(sample_i * $signed({1'b0, table_q[14:8]}));
    high_q <= 23'(sample_q * $signed({1'b0, table_q[14:8]}));
  end

  always_ff @(posedge clk) begin
    product_i <= 31'({high_i, 8'd0}) + 31'(low_i);
    product_q <= 31'({high_q, 8'd0}) + 31'(low_q);
  end

  // sums for both outputs
  // x = I * T[m] + Q * T[256 - m], y = I * T[256 - m] - Q * T[m]
  logic signed [30:0] held_i;
  logic signed [30:0] held_q;
  logic signed [31:0] sum_x;
  logic signed [31:0] sum_y;

  always_ff @(posedge clk) begin
    if (!item_s5.second) begin
      held_i <= product_i;
      held_q <= product_q;
    end else begin
      sum_x <= 32'(held_i) + 32'(product_q);
      sum_y <= 32'(product_i) - 32'(held_q);
    end
  end

  // quadrant, rounding and saturation
  // (v + 16384) >> 15 saturated to 16 bits, with -v folded in as ~v + 1
  function automatic logic [15:0] round_saturate(logic [31:0] value, logic negate);
    logic [32:0] operand;
    logic [32:0] rounded;
    logic [17:0] scaled;
    operand = negate ? ~{value[31], value} : {value[31], value};
    rounded = operand + (negate ? 33'd16385 : 33'd16384);
    scaled = rounded[32:15];
    if (scaled[17:15] == 3'b000 || scaled[17:15] == 3'b111) begin
      return scaled[15:0];
    end else if (scaled[17]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  logic signed [31:0] base_i;
  logic signed [31:0] base_q;
  logic negate_i;
  logic negate_q;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;

  assign base_i = item_s6.quadrant[0] ? sum_x : sum_y;
  assign base_q = item_s6.quadrant[0] ? sum_y : sum_x;
  assign negate_i = item_s6.quadrant[1] ^ item_s6.quadrant[0];
  assign negate_q = item_s6.quadrant[1];

  assign rotated_i = round_saturate(base_i, negate_i);
  assign rotated_q = round_saturate(base_q, negate_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lane <= 2'd0;
      out_lane_valid <= 1'b0;
      out_group_end <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_bin <= '0;
    end else begin
      out_valid <= item_s6.valid && item_s6.second;
      out_lane <= item_s6.lane;
      out_lane_valid <= item_s6.lane_valid;
      out_group_end <= item_s6.group_end;
      out_first <= item_s6.first;
      out_last <= item_s6.last;
      out_bin <= item_s6.bin;
    end
  end

  always_ff @(posedge clk) begin
    out_sample <= {rotated_q, rotated_i};
  end

endmodule
