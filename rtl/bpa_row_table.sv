module bpa_row_table
  import bpa_pkg::*;
(
  input  logic              clk,
  input  logic [3:0]        slot,
  input  logic              write,
  input  logic              write_valid,
  input  logic [6:0]        write_row,
  input  logic [STEP_W-1:0] write_step,
  output logic              read_valid,
  output logic [6:0]        read_row,
  output logic [STEP_W-1:0] read_step
);

  logic [SLOTS-1:0]             entry_valid;
  logic [SLOTS-1:0][6:0]        entry_row;
  logic [SLOTS-1:0][STEP_W-1:0] entry_step;

  always_ff @(posedge clk) begin
    if (write) begin
      entry_valid[slot] <= write_valid;
      entry_row[slot] <= write_row;
      entry_step[slot] <= write_step;
    end
  end

  assign read_valid = entry_valid[slot];
  assign read_row = entry_row[slot];
  assign read_step = entry_step[slot];

endmodule
