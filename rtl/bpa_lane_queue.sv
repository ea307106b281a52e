module bpa_lane_queue #(
  parameter int WIDTH = 53,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             spare
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;

  // storage
  // each entry gets its own clock gate instead of a load enable on every bit,
  // which would cost a multiplexer per stored bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] stored;

    bpa_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && (write_pointer == POINTER_W'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + POINTER_W'(1);
      end

      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + POINTER_W'(1);
      end

      if (push && !pop) begin
        count <= count + COUNT_W'(1);
      end else if (pop && !push) begin
        count <= count - COUNT_W'(1);
      end
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entry[read_pointer];
  assign spare = (count <= COUNT_W'(DEPTH - 2));

  // the front end pushes without looking at the fill level
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || count != COUNT_W'(DEPTH));
      assert (!pop || head_valid);
    end
  end

endmodule
