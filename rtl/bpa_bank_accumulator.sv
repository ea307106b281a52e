module bpa_bank_accumulator
  import bpa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // granted operation
  input  logic              grant_valid,
  input  logic              grant_zero,
  input  logic              grant_epoch,
  input  logic [ADDR_W-1:0] grant_addr,
  input  logic [DATA_W-1:0] grant_sample,

  // start-up clear
  input  logic              clear_valid,
  input  logic [ADDR_W-1:0] clear_addr,

  // completed operations
  output logic              write_valid,
  output logic              write_epoch,
  output logic              return_valid,
  output logic [DATA_W-1:0] return_data,

  // memory BIST
  input  logic              bist_en,
  input  logic              bist_a_men,
  input  logic              bist_a_wen,
  input  logic              bist_a_ren,
  input  logic              bist_b_men,
  input  logic              bist_b_wen,
  input  logic              bist_b_ren,
  input  logic [ADDR_W-1:0] bist_addr,
  input  logic [DATA_W-1:0] bist_din,
  output logic [DATA_W-1:0] bist_a_dout,
  output logic [DATA_W-1:0] bist_b_dout
);

  // edge 0: grant registered, drives port A
  logic              access_valid;
  logic              access_zero;
  logic              access_epoch;
  logic [ADDR_W-1:0] access_addr;
  logic [DATA_W-1:0] access_sample;

  // edge 1: port A read
  logic              read_valid;
  logic              read_zero;
  logic              read_epoch;
  logic [ADDR_W-1:0] read_addr;
  logic [DATA_W-1:0] read_sample;

  // edge 2: read data registered
  logic              fetch_valid;
  logic              fetch_zero;
  logic              fetch_epoch;
  logic [ADDR_W-1:0] fetch_addr;
  logic [DATA_W-1:0] fetch_sample;
  logic [DATA_W-1:0] fetch_data;
  logic [2:0]        fetch_forward;

  // edge 3: sum registered, drives port B
  logic              result_valid;
  logic              result_zero;
  logic              result_epoch;
  logic [ADDR_W-1:0] result_addr;
  logic [DATA_W-1:0] result_data;

  // edges 4 and 5: values written, kept for forwarding
  logic              written_valid;
  logic [ADDR_W-1:0] written_addr;
  logic [DATA_W-1:0] written_data;
  logic [DATA_W-1:0] earlier_data;

  logic [DATA_W-1:0] write_data;
  logic [DATA_W-1:0] read_dout;
  logic [DATA_W-1:0] operand;
  logic [DATA_W-1:0] sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
      fetch_valid <= 1'b0;
      result_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      access_valid <= grant_valid;
      read_valid <= access_valid;
      fetch_valid <= read_valid;
      result_valid <= fetch_valid || clear_valid;
      written_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_zero <= grant_zero;
    access_epoch <= grant_epoch;
    access_addr <= grant_addr;
    access_sample <= grant_sample;

    read_zero <= access_zero;
    read_epoch <= access_epoch;
    read_addr <= access_addr;
    read_sample <= access_sample;

    fetch_zero <= read_zero;
    fetch_epoch <= read_epoch;
    fetch_addr <= read_addr;
    fetch_sample <= read_sample;

    result_zero <= fetch_zero || clear_valid;
    result_epoch <= fetch_epoch;
    result_addr <= clear_valid ? clear_addr : fetch_addr;
    result_data <= sum;

    written_addr <= result_addr;
    written_data <= write_data;
    earlier_data <= written_data;
  end

  // macro data goes straight into a register, which is all the read leaves time for
  always_ff @(posedge clk) begin
    fetch_data <= read_dout;
  end

  // forwarding
  // the three operations ahead write at or after this read edge, so their
  // results replace the read data, newest first
  always_ff @(posedge clk) begin
    fetch_forward[0] <= fetch_valid && (fetch_addr == read_addr);
    fetch_forward[1] <= result_valid && (result_addr == read_addr);
    fetch_forward[2] <= written_valid && (written_addr == read_addr);
  end

  always_comb begin
    if (fetch_forward[0]) begin
      operand = write_data;
    end else if (fetch_forward[1]) begin
      operand = written_data;
    end else if (fetch_forward[2]) begin
      operand = earlier_data;
    end else begin
      operand = fetch_data;
    end
  end

  // saturating add of both halves
  // a retire carries a zero sample, so its result is the value that it returns
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic signed [16:0] wide;

    assign wide = {operand[16*h+15], operand[16*h +: 16]} + {fetch_sample[16*h+15], fetch_sample[16*h +: 16]};
    assign sum[16*h +: 16] = (wide[16] == wide[15]) ? wide[15:0] : {wide[16], {15{!wide[16]}}};
  end

  assign write_data = result_data & {DATA_W{!result_zero}};

  assign write_valid = result_valid && !result_zero;
  assign write_epoch = result_epoch;
  assign return_valid = result_valid && result_zero;
  assign return_data = result_data;

  // port clocks run only for an access or the BIST
  logic clock_a;
  logic clock_b;

  bpa_clock_gate u_gate_a (
    .clk        (clk),
    .enable     (access_valid || bist_en),
    .test_enable(scan_en),
    .gated_clk  (clock_a)
  );

  bpa_clock_gate u_gate_b (
    .clk        (clk),
    .enable     (result_valid || bist_en),
    .test_enable(scan_en),
    .gated_clk  (clock_b)
  );

  bpa_sram_2p u_bank (
    .clk_a      (clock_a),
    .clk_b      (clock_b),
    .a_men      (access_valid),
    .a_addr     (access_addr),
    .a_dout     (read_dout),
    .b_men      (result_valid),
    .b_addr     (result_addr),
    .b_din      (write_data),
    .b_dout     (bist_b_dout),
    .bist_en    (bist_en),
    .bist_a_men (bist_a_men),
    .bist_a_wen (bist_a_wen),
    .bist_a_ren (bist_a_ren),
    .bist_a_addr(bist_addr),
    .bist_a_din (bist_din),
    .bist_b_men (bist_b_men),
    .bist_b_wen (bist_b_wen),
    .bist_b_ren (bist_b_ren),
    .bist_b_addr(bist_addr),
    .bist_b_din (bist_din)
  );

  assign bist_a_dout = read_dout;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(clear_valid && fetch_valid));
    end
  end

endmodule
