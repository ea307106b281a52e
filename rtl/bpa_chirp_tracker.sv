module bpa_chirp_tracker
  import bpa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] push_valid,
  input  logic             push_epoch,
  input  logic             chirp_end,
  input  logic             chirp_end_epoch,
  input  logic [BANKS-1:0] write_valid,
  input  logic [BANKS-1:0] write_epoch,
  output logic             issue_hold,
  output logic             chirp_done
);

  // queues and bank pipelines hold at most this many requests of one chirp
  localparam int OUTSTANDING = LANES * 8 + BANKS * 4;
  localparam int OUTSTANDING_W = $clog2(OUTSTANDING + 1);

  logic [1:0][OUTSTANDING_W-1:0] outstanding;
  logic [1:0] ended;
  logic first_ended;

  // requests in flight per chirp parity
  for (genvar e = 0; e < 2; e++) begin : g_parity
    logic [OUTSTANDING_W-1:0] pushed;
    logic [OUTSTANDING_W-1:0] written;
    logic [OUTSTANDING_W-1:0] count;

    always_comb begin
      pushed = '0;
      written = '0;
      for (int k = 0; k < LANES; k++) begin
        pushed = pushed + OUTSTANDING_W'(push_valid[k] && (push_epoch == 1'(e)));
      end
      for (int b = 0; b < BANKS; b++) begin
        written = written + OUTSTANDING_W'(write_valid[b] && (write_epoch[b] == 1'(e)));
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + pushed - written;
      end
    end

    assign outstanding[e] = count;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (written <= count);
      end
    end
  end

  // completion in chirp order
  logic candidate;
  logic complete;
  logic [1:0] ended_next;

  assign candidate = (ended == 2'b11) ? first_ended : ended[1];
  assign complete = ended[candidate] && ((candidate ? outstanding[1] : outstanding[0]) == '0);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      ended_next[e] = (ended[e] && !(complete && candidate == 1'(e))) || (chirp_end && chirp_end_epoch == 1'(e));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended <= '0;
      first_ended <= 1'b0;
      chirp_done <= 1'b0;
    end else begin
      ended <= ended_next;
      chirp_done <= complete;
      if (chirp_end && ended[!chirp_end_epoch] && !(complete && candidate == !chirp_end_epoch)) begin
        first_ended <= !chirp_end_epoch;
      end
    end
  end

  // a third chirp would share a counter with the first, so it waits
  assign issue_hold = (ended_next == 2'b11);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(chirp_end && ended[chirp_end_epoch]));
      assert (!((push_valid != '0) && ended[push_epoch]));
    end
  end

endmodule
