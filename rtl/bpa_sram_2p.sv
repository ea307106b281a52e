module bpa_sram_2p (
  input  logic        clk_a,
  input  logic        clk_b,

  // port A reads
  input  logic        a_men,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_dout,

  // port B writes
  input  logic        b_men,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,

  // BIST access to both ports
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [8:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr,
  input  logic [31:0] bist_b_din
);

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk_a),
    .A_MEN      (a_men),
    .A_WEN      (1'b0),
    .A_REN      (1'b1),
    .A_ADDR     (a_addr),
    .A_DIN      (32'h0),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk_a),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_a_men),
    .A_BIST_WEN (bist_a_wen),
    .A_BIST_REN (bist_a_ren),
    .A_BIST_ADDR(bist_a_addr),
    .A_BIST_DIN (bist_a_din),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk_b),
    .B_MEN      (b_men),
    .B_WEN      (1'b1),
    .B_REN      (1'b0),
    .B_ADDR     (b_addr),
    .B_DIN      (b_din),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (clk_b),
    .B_BIST_EN  (bist_en),
    .B_BIST_MEN (bist_b_men),
    .B_BIST_WEN (bist_b_wen),
    .B_BIST_REN (bist_b_ren),
    .B_BIST_ADDR(bist_b_addr),
    .B_BIST_DIN (bist_b_din),
    .B_BIST_BM  ({32{1'b1}})
  );

endmodule
