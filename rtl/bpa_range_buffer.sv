module bpa_range_buffer (
  input  logic        clk,
  input  logic        test_mode,

  // chirp input side
  input  logic        write_enable,
  input  logic        write_buffer,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  // rotator side
  input  logic        read_enable,
  input  logic        read_buffer,
  input  logic [8:0]  read_address,
  output logic [1:0][31:0] read_data,

  // BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [1:0][31:0] bist_dout
);

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic macro_write;
    logic macro_read;
    logic macro_enable;
    logic gated_clk;

    // the two buffers are never loaded and read in the same chirp
    assign macro_write = write_enable && (write_buffer == 1'(m));
    assign macro_read = read_enable && (read_buffer == 1'(m));
    assign macro_enable = macro_write || macro_read;

    bpa_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (macro_enable || bist_en),
      .test_enable(test_mode),
      .gated_clk  (gated_clk)
    );

    bpa_sram_1p u_sram (
      .clk      (gated_clk),
      .men      (macro_enable),
      .wen      (macro_write),
      .ren      (macro_read),
      .addr     (macro_write ? write_address : read_address),
      .din      (write_data),
      .dout     (bist_dout[m]),
      .bist_en  (bist_en),
      .bist_men (bist_men),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_addr),
      .bist_din (bist_din)
    );

    // straight from the macro pins, every cycle
    always_ff @(posedge clk) begin
      read_data[m] <= bist_dout[m];
    end
  end

endmodule
