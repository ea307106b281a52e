`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int EXTRA = 200;

  localparam time HALF_PERIOD = 25ns;
  localparam int REPORTED = 5;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_dut u_dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(HALF_PERIOD) clock = ~clock;

  int                length [CHAINS];
  logic              invert [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  int                unknown [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] word;
  int                cycles;
  int                value;
  int                seed;
  int                failing;
  logic              expected;

  initial begin
    // chain lengths from the trace, 0 for a chain left unchecked
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      invert[k] = 1'b0;
      if ($value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        length[k] = value;
      end
      if ($value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        invert[k] = value[0];
      end
      compared[k] = 0;
      mismatches[k] = 0;
      unknown[k] = 0;
      if (length[k] + EXTRA > cycles) begin
        cycles = length[k] + EXTRA;
      end
    end
    seed = 1;
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    sent = new[cycles];

    // shift, one bit per chain and clock
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (length[k] > 0 && cycle >= length[k]) begin
          word = sent[cycle - length[k]];
          expected = word[k] ^ invert[k];
          compared[k]++;
          if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1) begin
            unknown[k]++;
            if (unknown[k] + mismatches[k] <= REPORTED) begin
              $display("SCAN chain %0d: scan_out is %b after %0d clocks", k, scan_out[k], cycle);
            end
          end else if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (unknown[k] + mismatches[k] <= REPORTED) begin
              $display("SCAN chain %0d: mismatch after %0d clocks, scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            end
          end
        end
      end

      for (int k = 0; k < CHAINS; k++) begin
        word[k] = $random(seed);
      end
      sent[cycle] = word;
      scan_in = word;

      @(posedge clock);
      #(HALF_PERIOD - 1ns);
    end

    // verdict
    $display("SCAN period %0d ns, %0d clocks shifted", 2 * HALF_PERIOD, cycles);
    failing = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown",
                 k, length[k], compared[k], mismatches[k], unknown[k]);
        if (mismatches[k] > 0 || unknown[k] > 0) begin
          failing++;
        end
      end
    end
    if (failing > 0) begin
      $display("SCAN FAIL %0d chains", failing);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
