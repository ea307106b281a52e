module bpa_scatter_lane
  import bpa_pkg::*;
  import bpa_isqrt_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,

  // group values at issue, and the shared squares a stage later
  input  logic         valid_in,
  input  logic [12:0]  range,
  input  logic [24:0]  range_square,
  input  logic [29:0]  distance_square,

  // chirp geometry at the root
  input  logic [COORD_W-1:0] y0,
  input  logic [1:0]   pitch,

  output logic         row_valid,
  output logic [6:0]   row
);

  localparam int ROOT_LATENCY = isqrt_latency(33);

  // own range squared less lane 0's, (n + k)^2 - n^2 = k * (2n + k)
  logic        offset_valid;
  logic [14:0] offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else if (advance) begin
      offset_valid <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      offset <= 15'(LANE * 2) * 15'(range) + 15'(LANE * LANE);
    end
  end

  // radicand, negative when the column is out of range
  // The three terms are reduced to two first, so that one carry chain
  // remains. The subtrahend is inverted, and its +1 fills the free carry bit.
  logic [33:0] term_range;
  logic [33:0] term_offset;
  logic [33:0] term_distance;
  logic [33:0] partial_sum;
  logic [33:0] partial_carry;
  logic [33:0] difference;
  logic        radicand_valid;
  logic [32:0] radicand;

  assign term_range = {1'b0, range_square, 8'd0};
  assign term_offset = {11'd0, offset, 8'd0};
  assign term_distance = ~{4'd0, distance_square};
  assign partial_sum = term_range ^ term_offset ^ term_distance;
  assign partial_carry = {(term_range[32:0] & term_offset[32:0])
                          | (term_range[32:0] & term_distance[32:0])
                          | (term_offset[32:0] & term_distance[32:0]), 1'b1};
  assign difference = partial_sum + partial_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radicand_valid <= 1'b0;
    end else if (advance) begin
      radicand_valid <= offset_valid && !difference[33];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      radicand <= difference[32:0];
    end
  end

  // square root
  logic [16:0] root;

  bpa_isqrt #(
    .IN_W(33)
  ) u_isqrt (
    .clk     (clk),
    .advance (advance),
    .radicand(radicand),
    .root    (root)
  );

  logic [ROOT_LATENCY-1:0] root_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_valid <= '0;
    end else if (advance) begin
      root_valid <= {root_valid[ROOT_LATENCY-2:0], radicand_valid};
    end
  end

  // row, rounded to nearest
  logic signed [18:0] centred;
  logic signed [18:0] scaled;

  assign centred = 19'(root) + (19'sd8 <<< pitch) - 19'({y0, 4'd0});
  assign scaled = centred >>> (4 + pitch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (advance) begin
      row_valid <= root_valid[ROOT_LATENCY-1] && (scaled[18:7] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row <= scaled[6:0];
    end
  end

endmodule
