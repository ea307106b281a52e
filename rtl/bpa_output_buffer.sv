module bpa_output_buffer
  import bpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // collector side
  input  logic        reserve,
  output logic        room,
  input  logic        write_valid,
  input  logic [31:0] write_data,

  // magnitude output
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // BIST access to both macros
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [1:0][31:0] bist_dout
);

  localparam int DEPTH = 2 * WORDS;
  localparam int POINTER_W = ADDR_W + 2;
  localparam int COLUMN_WORDS = ROWS / 2;

  // word n sits in macro n mod 2 at address n / 2
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic write_macro;
  logic read_macro;

  assign write_macro = write_pointer[0];
  assign read_macro = read_pointer[0];

  // words held in flight or in the macro output registers
  logic [1:0] in_flight;
  logic [1:0] arrived;
  logic [5:0] output_count;
  logic output_macro;
  logic output_free;
  logic move;

  assign output_macro = output_count[0];
  assign output_free = !m_axis_tvalid || m_axis_tready;
  assign move = arrived[output_macro] && output_free;

  // read issue
  // a macro holds at most one word between its read and the output register,
  // and reads it again only once that word has moved on. This gives two words
  // in three cycles and keeps m_axis_tready away from the macro pins.
  logic not_empty;
  logic write_blocks_read;
  logic macro_clear;
  logic read_issue;

  assign not_empty = (read_pointer != write_pointer);
  assign write_blocks_read = write_valid && (write_macro == read_macro);
  assign macro_clear = !in_flight[read_macro] && !arrived[read_macro];
  assign read_issue = not_empty && !write_blocks_read && macro_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end

      if (read_issue) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
    end
  end

  // reservation of whole columns
  // a word stays claimed from its column's reservation until the cycle after its macro read
  logic [POINTER_W-1:0] claimed;
  logic word_freed;

  assign word_freed = |in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
    end else if (reserve || word_freed) begin
      claimed <= claimed + (reserve ? POINTER_W'(COLUMN_WORDS) : '0) - (word_freed ? POINTER_W'(1) : '0);
    end
  end

  assign room = (claimed <= POINTER_W'(DEPTH - COLUMN_WORDS));

  // macros
  logic [1:0] macro_enable;
  logic [1:0] macro_write;
  logic [1:0] macro_read;
  logic [1:0][8:0] macro_address;
  logic [1:0][31:0] macro_data;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic gated_clk;

    assign macro_write[m] = write_valid && (write_macro == 1'(m));
    assign macro_read[m] = read_issue && (read_macro == 1'(m));
    assign macro_enable[m] = macro_write[m] || macro_read[m];
    assign macro_address[m] = macro_write[m] ? write_pointer[9:1] : read_pointer[9:1];

    bpa_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (macro_enable[m] || bist_en),
      .test_enable(test_mode),
      .gated_clk  (gated_clk)
    );

    bpa_sram_1p u_sram (
      .clk      (gated_clk),
      .men      (macro_enable[m]),
      .wen      (macro_write[m]),
      .ren      (macro_read[m]),
      .addr     (macro_address[m]),
      .din      (write_data),
      .dout     (macro_data[m]),
      .bist_en  (bist_en),
      .bist_men (bist_men),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_addr),
      .bist_din (bist_din)
    );
  end

  assign bist_dout = macro_data;

  // read data registers
  // both macro outputs are registered every cycle, straight from the pins
  logic [1:0][31:0] read_data;

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      arrived <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        in_flight[m] <= macro_read[m];
        if (in_flight[m]) begin
          arrived[m] <= 1'b1;
        end else if (move && output_macro == 1'(m)) begin
          arrived[m] <= 1'b0;
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      output_count <= '0;
    end else if (move) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= (output_count == 6'(COLUMN_WORDS - 1));
      output_count <= output_count + 6'd1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      m_axis_tdata <= read_data[output_macro];
    end
  end

endmodule
