`timescale 1ns/1ps

module bist_netlist_tb;

  parameter real PERIOD = 8.474;
  parameter real REGISTER_PERIOD = 40.0;
  parameter int RESET_CYCLES = 16;
  parameter int IDLE_CYCLES = 200;
  parameter int BOUND = 30000;
  parameter int HOLD = 50;

  logic clock = 1'b0;
  logic register_clock = 1'b0;
  logic reset_n = 1'b0;
  logic bist_mode = 1'b0;
  wire  bist_done;
  wire  bist_fail;

  bist_dut u_dut (
    .clock          (clock),
    .register_clock (register_clock),
    .reset_n        (reset_n),
    .bist_mode      (bist_mode),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  always #(PERIOD / 2.0) clock = ~clock;
  always #(REGISTER_PERIOD / 2.0) register_clock = ~register_clock;

  int cycles;
  int fail_cycle;
  int held;
  int errors;

  // the mode changes only while reset is asserted
  task automatic reset_into(logic mode);
    reset_n = 1'b0;
    repeat (RESET_CYCLES / 2) @(posedge clock);
    bist_mode = mode;
    repeat (RESET_CYCLES / 2) @(posedge clock);
    @(negedge clock);
    reset_n = 1'b1;
  endtask

  initial begin
    errors = 0;

    // functional mode first: both results must stay low
    reset_into(1'b0);
    repeat (IDLE_CYCLES) begin
      @(posedge clock);
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        if (errors == 0) begin
          $display("BIST error: bist_done %b bist_fail %b in functional mode", bist_done, bist_fail);
        end
        errors++;
      end
    end

    // memory test from reset
    reset_into(1'b1);
    cycles = 0;
    fail_cycle = -1;
    while (bist_done !== 1'b1 && cycles < BOUND) begin
      @(posedge clock);
      cycles++;
      if (bist_fail === 1'b1 && fail_cycle < 0) begin
        fail_cycle = cycles;
      end
    end
    #1;
    $display("BIST bist_done %b bist_fail %b after %0d cycles", bist_done, bist_fail, cycles);
    if (fail_cycle >= 0) begin
      $display("BIST bist_fail rose after %0d cycles", fail_cycle);
    end

    // the result holds until the next reset
    held = 0;
    repeat (HOLD) begin
      @(posedge clock);
      #1;
      if (bist_done === 1'b1 && bist_fail === (fail_cycle >= 0)) begin
        held++;
      end
    end
    $display("BIST result held for %0d of %0d cycles", held, HOLD);
    if (held != HOLD) begin
      errors++;
    end
    $display("BIST errors %0d", errors);
    $finish;
  end

endmodule
