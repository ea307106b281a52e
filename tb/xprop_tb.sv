`timescale 1ns/1ps

module xprop_tb;

  parameter int WATCH = 1;
  parameter int IDLE_CYCLES = 600;

  localparam realtime CLK_PERIOD = 8.474ns;
  localparam realtime REG_CLK_PERIOD = 40ns;
  localparam realtime REG_CLK_OFFSET = 3.1ns;
  localparam realtime RESET_MIN = 200ns;
  localparam int RESET_CYCLES = 24;
  localparam realtime REG_RESET_MIN = 160ns;
  localparam int SETTLE_CYCLES = 4;

  logic             clk = 1'b0;
  logic             reg_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             reg_rst_n = 1'b0;
  wire  [WATCH-1:0] watch;

  xprop_dut u_dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .watch     (watch)
  );

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_CLK_OFFSET);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // resets at their minimum lengths, each released just after an edge of its own clock
  realtime clk_release = 0;
  realtime reg_release = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    while ($realtime < RESET_MIN) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    clk_release = $realtime;
  end

  initial begin
    @(posedge reg_clk);
    while ($realtime < REG_RESET_MIN) @(posedge reg_clk);
    #1ns;
    reg_rst_n = 1'b1;
    reg_release = $realtime;
  end

  // unknown control outputs once both synchronizers have passed the release
  logic    watching = 1'b0;
  int      samples = 0;
  int      unknown [WATCH];
  realtime first_unknown [WATCH];

  initial begin
    for (int bit_index = 0; bit_index < WATCH; bit_index++) begin
      unknown[bit_index] = 0;
    end
    wait (rst_n && reg_rst_n);
    repeat (SETTLE_CYCLES) @(posedge clk);
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    watching = 1'b1;
    $display("XPROP rst_n released at %0.1f ns, reg_rst_n at %0.1f ns, watching from %0.1f ns",
             clk_release, reg_release, $realtime);
  end

  task automatic sample();
    samples++;
    for (int bit_index = 0; bit_index < WATCH; bit_index++) begin
      if (watch[bit_index] !== 1'b0 && watch[bit_index] !== 1'b1) begin
        if (unknown[bit_index] == 0) begin
          first_unknown[bit_index] = $realtime;
        end
        unknown[bit_index]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      sample();
    end
  end

  always @(negedge reg_clk) begin
    if (watching) begin
      sample();
    end
  end

  // idle, then the verdict
  int failures;

  initial begin
    wait (rst_n);
    repeat (IDLE_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    $display("XPROP final %b", watch);
    $display("XPROP %0d samples", samples);
    failures = samples == 0;
    for (int bit_index = 0; bit_index < WATCH; bit_index++) begin
      if (unknown[bit_index] > 0) begin
        $display("XPROP unknown %0d in %0d samples from %0.1f ns", bit_index, unknown[bit_index], first_unknown[bit_index]);
        failures++;
      end
    end
    if (failures > 0) begin
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
