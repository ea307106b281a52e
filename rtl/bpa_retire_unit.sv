module bpa_retire_unit
  import bpa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // slot control and pixel port
  input  logic                         retire_req,
  input  logic [3:0]                   retire_slot,
  output logic                         retire_done,
  input  logic                         ret_ready,
  output logic                         ret_valid,
  output logic                         ret_last,
  output logic [DATA_W-1:0]            ret_data,

  // read-and-clear requests to the banks
  output logic                         retire_valid,
  output logic [1:0]                   retire_bank,
  output logic [ADDR_W-1:0]            retire_addr,

  // values returned by the banks
  input  logic [BANKS-1:0]             return_valid,
  input  logic [BANKS-1:0][DATA_W-1:0] return_data
);

  // input registers
  logic request;
  logic ready;
  logic [3:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      ready <= 1'b0;
    end else begin
      request <= retire_req;
      ready <= ret_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_req) begin
      slot <= retire_slot;
    end
  end

  // issue rows 0 to 127, one per cycle while the collector is ready
  logic busy;
  logic issuing;
  logic [6:0] issue_row;
  logic [6:0] return_row;
  logic returned;

  assign retire_valid = issuing && ready;
  assign retire_bank = issue_row[1:0];
  assign retire_addr = {slot, issue_row[6:2]};
  assign returned = busy && (return_valid != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      issue_row <= '0;
      return_row <= '0;
    end else begin
      if (request && !busy) begin
        busy <= 1'b1;
        issuing <= 1'b1;
        issue_row <= '0;
        return_row <= '0;
      end

      if (retire_valid) begin
        issue_row <= issue_row + 7'd1;
        if (issue_row == 7'd127) begin
          issuing <= 1'b0;
        end
      end

      if (returned) begin
        return_row <= return_row + 7'd1;
        if (return_row == 7'd127) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // returned pixels
  // every bank has the same latency, so the values arrive in row order
  logic [BANKS:0][DATA_W-1:0] selected;

  assign selected[0] = '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign selected[b+1] = selected[b] | ({DATA_W{return_valid[b]}} & return_data[b]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_last <= 1'b0;
    end else begin
      ret_valid <= returned;
      ret_last <= returned && (return_row == 7'd127);
    end
  end

  // the last pixel leaves with the write of the last clear
  assign retire_done = ret_last;

  always_ff @(posedge clk) begin
    ret_data <= selected[BANKS];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(request && busy));
      assert (!returned || ((return_valid & (return_valid - 1'b1)) == '0));
      assert (!ret_valid || ready);
    end
  end

endmodule
