module bpa_crossbar
  import bpa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // requests from the lanes
  input  logic [LANES-1:0]                  req_valid,
  input  logic [LANES-1:0][1:0]             req_bank,
  input  logic [LANES-1:0][ADDR_W-1:0]      req_addr,
  input  logic [LANES-1:0][DATA_W-1:0]      req_sample,
  input  logic [LANES-1:0][STEP_W-1:0]      req_step,
  input  logic [LANES-1:0]                  req_tagged,
  input  logic [LANES-1:0][STEP_W-1:0]      req_wait_step,
  input  logic                              req_epoch,
  input  logic                              issue_hold,
  output logic                              queue_ready,

  // retire requester
  input  logic                              retire_valid,
  input  logic [1:0]                        retire_bank,
  input  logic [ADDR_W-1:0]                 retire_addr,

  // grants to the banks
  output logic [BANKS-1:0]                  grant_valid,
  output logic [BANKS-1:0]                  grant_zero,
  output logic [BANKS-1:0]                  grant_epoch,
  output logic [BANKS-1:0][ADDR_W-1:0]      grant_addr,
  output logic [BANKS-1:0][DATA_W-1:0]      grant_sample
);

  localparam int DEPTH = 8;
  localparam int ENTRY_W = 2 + ADDR_W + DATA_W + STEP_W + 2;

  logic [LANES-1:0]               head_valid;
  logic [LANES-1:0][1:0]          head_bank;
  logic [LANES-1:0][ADDR_W-1:0]   head_addr;
  logic [LANES-1:0][DATA_W-1:0]   head_sample;
  logic [LANES-1:0][STEP_W-1:0]   head_step;
  logic [LANES-1:0]               head_tagged;
  logic [LANES-1:0]               head_epoch;
  logic [STEP_W-1:0]              head_wait_step;
  logic [LANES-1:0]               spare;
  logic [LANES-1:0]               pop;

  // lane queues
  // lanes above 0 always wait for their own step on the lane below, so only
  // lane 0 keeps the step that it waits for
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int WIDTH = (k == 0) ? ENTRY_W + STEP_W : ENTRY_W;

    logic [WIDTH-1:0] push_data;
    logic [WIDTH-1:0] head_data;

    if (k == 0) begin : g_wait
      assign push_data = {req_wait_step[k], req_epoch, req_tagged[k], req_step[k], req_sample[k], req_addr[k], req_bank[k]};
      assign head_wait_step = head_data[ENTRY_W +: STEP_W];
    end else begin : g_plain
      assign push_data = {req_epoch, req_tagged[k], req_step[k], req_sample[k], req_addr[k], req_bank[k]};
    end

    bpa_lane_queue #(
      .WIDTH(WIDTH),
      .DEPTH(DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (req_valid[k]),
      .push_data (push_data),
      .pop       (pop[k]),
      .head_valid(head_valid[k]),
      .head_data (head_data),
      .spare     (spare[k])
    );

    assign head_bank[k] = head_data[1:0];
    assign head_addr[k] = head_data[2 +: ADDR_W];
    assign head_sample[k] = head_data[2 + ADDR_W +: DATA_W];
    assign head_step[k] = head_data[2 + ADDR_W + DATA_W +: STEP_W];
    assign head_tagged[k] = head_data[2 + ADDR_W + DATA_W + STEP_W];
    assign head_epoch[k] = head_data[2 + ADDR_W + DATA_W + STEP_W + 1];
  end

  // step age of the heads, with wrap-around
  logic [LANES-1:0][LANES-1:0] older;
  logic [LANES-1:0][LANES-1:0] same;

  for (genvar i = 0; i < LANES; i++) begin : g_age
    assign older[i][i] = 1'b0;
    assign same[i][i] = 1'b1;

    for (genvar j = i + 1; j < LANES; j++) begin : g_pair
      logic [STEP_W-1:0] difference;

      assign difference = head_step[i] - head_step[j];
      assign same[i][j] = (difference == '0);
      assign same[j][i] = same[i][j];
      assign older[i][j] = difference[STEP_W-1];
      assign older[j][i] = !difference[STEP_W-1] && !same[i][j];
    end
  end

  // tags
  // the earlier request to the pixel has been granted once the lane below
  // holds nothing of its step or older, because every queue is in order
  logic [LANES-1:0] tag_clear;
  logic [STEP_W-1:0] wait_difference;

  assign wait_difference = head_wait_step - head_step[LANES-1];
  assign tag_clear[0] = !head_valid[LANES-1] || wait_difference[STEP_W-1];

  for (genvar k = 1; k < LANES; k++) begin : g_tag
    assign tag_clear[k] = !head_valid[k-1] || older[k][k-1];
  end

  // chirp order
  // updates of two chirps to one pixel carry no tag, so a chirp's requests
  // wait until no queue holds a request of the chirp before it. The queues
  // are in order, which keeps the older chirp's requests at the heads.
  logic lead_epoch;
  logic lead_waiting;
  logic other_waiting;
  logic [LANES-1:0] in_order;

  always_comb begin
    lead_waiting = 1'b0;
    other_waiting = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lead_waiting = lead_waiting || (head_valid[k] && (head_epoch[k] == lead_epoch));
      other_waiting = other_waiting || (head_valid[k] && (head_epoch[k] != lead_epoch));
    end
  end

  // a change of the lead a cycle late is harmless, because the next chirp of
  // the same parity cannot be pushed before the lead chirp has been written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_epoch <= 1'b0;
    end else if (!lead_waiting && other_waiting) begin
      lead_epoch <= !lead_epoch;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      in_order[k] = (head_epoch[k] == lead_epoch) || !lead_waiting;
    end
  end

  // bank arbiters
  logic [BANKS-1:0][LANES-1:0] grant;
  logic [BANKS-1:0] grant_retire;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANES-1:0] request;

    for (genvar k = 0; k < LANES; k++) begin : g_request
      assign request[k] = head_valid[k] && in_order[k] && (head_bank[k] == 2'(b)) && (!head_tagged[k] || tag_clear[k]);
    end

    bpa_bank_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .retire_request(retire_valid && (retire_bank == 2'(b))),
      .request       (request),
      .older         (older),
      .same          (same),
      .grant_retire  (grant_retire[b]),
      .grant         (grant[b])
    );

    // granted request
    // the grants are one-hot, so an and-or select is enough
    logic [LANES:0]             epoch_select;
    logic [LANES:0][ADDR_W-1:0] addr_select;
    logic [LANES:0][DATA_W-1:0] sample_select;

    assign epoch_select[0] = 1'b0;
    assign addr_select[0] = {ADDR_W{grant_retire[b]}} & retire_addr;
    assign sample_select[0] = '0;

    for (genvar k = 0; k < LANES; k++) begin : g_select
      assign epoch_select[k+1] = epoch_select[k] | (grant[b][k] & head_epoch[k]);
      assign addr_select[k+1] = addr_select[k] | ({ADDR_W{grant[b][k]}} & head_addr[k]);
      assign sample_select[k+1] = sample_select[k] | ({DATA_W{grant[b][k]}} & head_sample[k]);
    end

    assign grant_valid[b] = grant_retire[b] || (grant[b] != '0);
    assign grant_zero[b] = grant_retire[b];
    assign grant_epoch[b] = epoch_select[LANES];
    assign grant_addr[b] = addr_select[LANES];
    assign grant_sample[b] = sample_select[LANES];
  end

  for (genvar k = 0; k < LANES; k++) begin : g_pop
    logic [BANKS-1:0] granted;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank_grant
      assign granted[b] = grant[b][k];
    end

    assign pop[k] = (granted != '0);
  end

  // issue permission
  // two free entries cover the push that arrives while this flop updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_ready <= 1'b0;
    end else begin
      queue_ready <= (&spare) && !issue_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((req_valid == '0) || queue_ready);
    end
  end

`ifndef SYNTHESIS
  // sample order at one pixel, checked against the last step that each lane granted
  logic [LANES-1:0] order_kept;

  for (genvar k = 0; k < LANES; k++) begin : g_order
    localparam int BELOW = (k + LANES - 1) % LANES;

    logic granted_any;
    logic [STEP_W-1:0] granted_step;
    logic [STEP_W-1:0] lead;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        granted_any <= 1'b0;
      end else if (pop[k]) begin
        granted_any <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (pop[k]) begin
        granted_step <= head_step[k];
      end
    end

    assign lead = g_order[BELOW].granted_step - ((k == 0) ? head_wait_step : head_step[k]);
    assign order_kept[k] = !(pop[k] && head_tagged[k]) || (g_order[BELOW].granted_any && !lead[STEP_W-1]);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (order_kept == '1);
    end
  end
`endif

endmodule
