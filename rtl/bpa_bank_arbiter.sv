module bpa_bank_arbiter
  import bpa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         retire_request,
  input  logic [LANES-1:0]             request,
  input  logic [LANES-1:0][LANES-1:0]  older,
  input  logic [LANES-1:0][LANES-1:0]  same,
  output logic                         grant_retire,
  output logic [LANES-1:0]             grant
);

  localparam int POINTER_W = (LANES > 1) ? $clog2(LANES) : 1;

  logic [POINTER_W-1:0] first_lane;

  // round-robin order from the lane after the last grant
  logic [LANES-1:0][POINTER_W:0] rank;

  for (genvar i = 0; i < LANES; i++) begin : g_rank
    assign rank[i] = (POINTER_W'(i) >= first_lane) ? (POINTER_W + 1)'(i) - first_lane : (POINTER_W + 1)'(i + LANES) - first_lane;
  end

  // retire first, then the oldest step, then round-robin
  assign grant_retire = retire_request;

  for (genvar k = 0; k < LANES; k++) begin : g_grant
    logic [LANES-1:0] beaten;

    for (genvar j = 0; j < LANES; j++) begin : g_rival
      if (j == k) begin : g_self
        assign beaten[j] = 1'b0;
      end else begin : g_other
        assign beaten[j] = request[j] && !older[k][j] && !(same[k][j] && (rank[k] < rank[j]));
      end
    end

    assign grant[k] = request[k] && !retire_request && (beaten == '0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_lane <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (grant[k]) begin
          first_lane <= POINTER_W'((k + 1) % LANES);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (({grant, grant_retire} & ({grant, grant_retire} - 1'b1)) == '0);
      assert ((grant & ~request) == '0);
    end
  end

endmodule
