module bpa_retire_collector
  import bpa_pkg::*;
  import bpa_isqrt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // scroll control
  input  logic        retire_start,
  input  logic [5:0]  retire_ring_slot,
  output logic        retire_busy,
  output logic        retire_finished,
  output logic        column_written,

  // partitions
  output logic [PARTITIONS-1:0]             retire_req,
  output logic [3:0]                        retire_slot,
  input  logic [PARTITIONS-1:0]             retire_done,
  output logic [PARTITIONS-1:0]             ret_ready,
  input  logic [PARTITIONS-1:0]             ret_valid,
  input  logic [PARTITIONS-1:0]             ret_last,
  input  logic [PARTITIONS-1:0][DATA_W-1:0] ret_data,

  // output buffer
  input  logic        room,
  output logic        reserve,
  output logic        write_valid,
  output logic [31:0] write_data
);

  localparam int RADICAND_W = 32;
  localparam int ROOT_W = RADICAND_W / 2;
  localparam int ROOT_LATENCY = isqrt_latency(RADICAND_W);

  // retire sequence
  typedef enum logic [1:0] {
    IDLE,
    RESERVE,
    STREAM
  } state_t;

  state_t state;
  logic [PARTITIONS-1:0] owner;
  logic [PARTITIONS-1:0] done_in;
  logic pixels_ended;
  logic clears_ended;
  logic pixel_valid;
  logic pixel_last;
  logic [DATA_W-1:0] pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_in <= '0;
    end else begin
      done_in <= retire_done;
    end
  end

  // the busy flag waits for both the last clear and the last pixel, whichever
  // comes later, so that a second column can never overlap the first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      owner <= '0;
      retire_slot <= '0;
      retire_req <= '0;
      ret_ready <= '0;
      reserve <= 1'b0;
      retire_busy <= 1'b0;
      retire_finished <= 1'b0;
      pixels_ended <= 1'b0;
      clears_ended <= 1'b0;
    end else begin
      retire_req <= '0;
      reserve <= 1'b0;
      retire_finished <= 1'b0;

      case (state)
        IDLE: begin
          if (retire_start) begin
            state <= RESERVE;
            owner <= PARTITIONS'(1) << retire_ring_slot[1:0];
            retire_slot <= retire_ring_slot[5:2];
            retire_busy <= 1'b1;
            pixels_ended <= 1'b0;
            clears_ended <= 1'b0;
          end
        end

        RESERVE: begin
          if (room) begin
            state <= STREAM;
            reserve <= 1'b1;
            retire_req <= owner;
            ret_ready <= owner;
          end
        end

        default: begin
          if (pixel_valid && pixel_last) begin
            ret_ready <= '0;
            pixels_ended <= 1'b1;
          end

          if (|(done_in & owner)) begin
            retire_finished <= 1'b1;
            clears_ended <= 1'b1;
          end

          if ((pixels_ended || (pixel_valid && pixel_last)) && (clears_ended || |(done_in & owner))) begin
            state <= IDLE;
            retire_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // pixel input register
  logic [DATA_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      selected = selected | (ret_data[p] & {DATA_W{ret_ready[p]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_last <= 1'b0;
    end else begin
      pixel_valid <= |(ret_valid & ret_ready);
      pixel_last <= |(ret_last & ret_ready);
    end
  end

  always_ff @(posedge clk) begin
    pixel <= selected;
  end

  // absolute values
  logic signed [15:0] in_phase;
  logic signed [15:0] quadrature;
  logic [15:0] in_phase_abs;
  logic [15:0] quadrature_abs;

  assign in_phase = pixel[15:0];
  assign quadrature = pixel[31:16];

  always_ff @(posedge clk) begin
    in_phase_abs <= in_phase[15] ? 16'(-in_phase) : in_phase;
    quadrature_abs <= quadrature[15] ? 16'(-quadrature) : quadrature;
  end

  // partial squares
  // x^2 = {hi*hi, lo*lo} + (hi*lo << 9) with x = 256*hi + lo
  // the squares take each pair of bits once, doubled, instead of a full multiplier array
  function automatic logic [15:0] square(input logic [7:0] x);
    logic [15:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + (16'(x[i]) << (2 * i));
      for (int j = i + 1; j < 8; j++) begin
        sum = sum + (16'(x[i] & x[j]) << (i + j + 1));
      end
    end
    return sum;
  endfunction

  logic [15:0] in_phase_high;
  logic [15:0] in_phase_low;
  logic [15:0] in_phase_cross;
  logic [15:0] quadrature_high;
  logic [15:0] quadrature_low;
  logic [15:0] quadrature_cross;

  always_ff @(posedge clk) begin
    in_phase_high <= square(in_phase_abs[15:8]);
    in_phase_low <= square(in_phase_abs[7:0]);
    in_phase_cross <= in_phase_abs[15:8] * in_phase_abs[7:0];
    quadrature_high <= square(quadrature_abs[15:8]);
    quadrature_low <= square(quadrature_abs[7:0]);
    quadrature_cross <= quadrature_abs[15:8] * quadrature_abs[7:0];
  end

  // sum of squares, at most 2^31
  logic [RADICAND_W-1:0] radicand;

  always_ff @(posedge clk) begin
    radicand <= {in_phase_high, in_phase_low}
              + {quadrature_high, quadrature_low}
              + {7'd0, in_phase_cross, 9'd0}
              + {7'd0, quadrature_cross, 9'd0};
  end

  // square root
  logic [ROOT_W-1:0] magnitude;

  bpa_isqrt #(
    .IN_W(RADICAND_W)
  ) u_isqrt (
    .clk     (clk),
    .advance (1'b1),
    .radicand(radicand),
    .root    (magnitude)
  );

  // valid and last beside the arithmetic
  localparam int SIDE_DEPTH = 3 + ROOT_LATENCY;

  logic [SIDE_DEPTH-1:0] side_valid;
  logic [SIDE_DEPTH-1:0] side_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= '0;
      side_last <= '0;
    end else begin
      side_valid <= {side_valid[SIDE_DEPTH-2:0], pixel_valid};
      side_last <= {side_last[SIDE_DEPTH-2:0], pixel_last};
    end
  end

  // packing, even row low
  logic odd_row;
  logic [15:0] even_magnitude;
  logic magnitude_valid;
  logic write_last;

  assign magnitude_valid = side_valid[SIDE_DEPTH-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_row <= 1'b0;
    end else if (magnitude_valid) begin
      odd_row <= !odd_row;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid && !odd_row) begin
      even_magnitude <= magnitude;
    end
  end

  assign write_valid = magnitude_valid && odd_row;
  assign write_last = side_last[SIDE_DEPTH-1];
  assign write_data = {magnitude, even_magnitude};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_written <= 1'b0;
    end else begin
      column_written <= write_valid && write_last;
    end
  end

endmodule
