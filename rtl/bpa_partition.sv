module bpa_partition
  import bpa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // broadcast
  input  logic                  bc_valid,
  output logic                  bc_ready,
  input  logic                  bc_first,
  input  logic                  bc_last,
  input  logic [LANES-1:0]      bc_mask,
  input  logic [BIN_W-1:0]      bc_bin,
  input  logic [32*LANES-1:0]   bc_sample,
  input  logic [POSITION_W-1:0] bc_position,

  // configuration
  input  logic [COORD_W-1:0]    cfg_r0,
  input  logic [COORD_W-1:0]    cfg_y0,
  input  logic [1:0]            cfg_pitch,
  input  logic [COORD_W-1:0]    cfg_dcol,
  input  logic [1:0]            cfg_partition,

  // slot control
  input  logic [COLUMN_W-1:0]   slot_base,
  input  logic [SLOTS-1:0]      slot_active,
  input  logic                  retire_req,
  input  logic [3:0]            retire_slot,
  output logic                  retire_done,
  output logic                  chirp_done,

  // retired pixels
  output logic                  ret_valid,
  input  logic                  ret_ready,
  output logic                  ret_last,
  output logic [DATA_W-1:0]     ret_data,

  // test
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out,
  input  logic                  bist_mode,
  output logic                  bist_done,
  output logic                  bist_fail
);

  // chains are stitched in the netlist
  assign scan_out = '0;

  logic bist_mode_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
    end
  end

  // scatter front end
  logic [LANES-1:0]              req_valid;
  logic [LANES-1:0][1:0]         req_bank;
  logic [LANES-1:0][ADDR_W-1:0]  req_addr;
  logic [LANES-1:0][DATA_W-1:0]  req_sample;
  logic [LANES-1:0][STEP_W-1:0]  req_step;
  logic [LANES-1:0]              req_tagged;
  logic [LANES-1:0][STEP_W-1:0]  req_wait_step;
  logic                          req_epoch;
  logic                          chirp_end;
  logic                          chirp_end_epoch;
  logic                          queue_ready;
  logic                          clear_done;

  bpa_scatter_front u_front (
    .clk            (clk),
    .rst_n          (rst_n),
    .bc_valid       (bc_valid),
    .bc_ready       (bc_ready),
    .bc_first       (bc_first),
    .bc_last        (bc_last),
    .bc_mask        (bc_mask),
    .bc_bin         (bc_bin),
    .bc_sample      (bc_sample),
    .bc_position    (bc_position),
    .cfg_r0         (cfg_r0),
    .cfg_y0         (cfg_y0),
    .cfg_pitch      (cfg_pitch),
    .cfg_dcol       (cfg_dcol),
    .cfg_partition  (cfg_partition),
    .slot_base      (slot_base),
    .slot_active    (slot_active),
    .req_valid      (req_valid),
    .req_bank       (req_bank),
    .req_addr       (req_addr),
    .req_sample     (req_sample),
    .req_step       (req_step),
    .req_tagged     (req_tagged),
    .req_wait_step  (req_wait_step),
    .req_epoch      (req_epoch),
    .chirp_end      (chirp_end),
    .chirp_end_epoch(chirp_end_epoch),
    .queue_ready    (queue_ready),
    .clear_done     (clear_done)
  );

  // lane queues and bank arbiters
  logic                         issue_hold;
  logic                         retire_valid;
  logic [1:0]                   retire_bank;
  logic [ADDR_W-1:0]            retire_addr;
  logic [BANKS-1:0]             grant_valid;
  logic [BANKS-1:0]             grant_zero;
  logic [BANKS-1:0]             grant_epoch;
  logic [BANKS-1:0][ADDR_W-1:0] grant_addr;
  logic [BANKS-1:0][DATA_W-1:0] grant_sample;

  bpa_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_bank     (req_bank),
    .req_addr     (req_addr),
    .req_sample   (req_sample),
    .req_step     (req_step),
    .req_tagged   (req_tagged),
    .req_wait_step(req_wait_step),
    .req_epoch    (req_epoch),
    .issue_hold   (issue_hold),
    .queue_ready  (queue_ready),
    .retire_valid (retire_valid),
    .retire_bank  (retire_bank),
    .retire_addr  (retire_addr),
    .grant_valid  (grant_valid),
    .grant_zero   (grant_zero),
    .grant_epoch  (grant_epoch),
    .grant_addr   (grant_addr),
    .grant_sample (grant_sample)
  );

  // start-up clear
  logic              clear_valid;
  logic [ADDR_W-1:0] clear_addr;

  bpa_startup_clear u_clear (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (bist_mode_q),
    .clear_valid(clear_valid),
    .clear_addr (clear_addr),
    .clear_done (clear_done)
  );

  // memory BIST over the four banks, port A pass then port B pass
  logic                                bist_en;
  logic [1:0]                          bist_men;
  logic [1:0]                          bist_wen;
  logic [1:0]                          bist_ren;
  logic [ADDR_W-1:0]                   bist_addr;
  logic [DATA_W-1:0]                   bist_din;
  logic [1:0][BANKS-1:0][DATA_W-1:0]   bist_dout;
  logic                                mbist_done;
  logic                                mbist_fail;

  bpa_mbist #(
    .MEMS (BANKS),
    .PORTS(2)
  ) u_mbist (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (bist_mode_q),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_dout(bist_dout),
    .done     (mbist_done),
    .fail     (mbist_fail)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= mbist_done;
      bist_fail <= mbist_fail;
    end
  end

  // bank accumulators
  logic [BANKS-1:0]             write_valid;
  logic [BANKS-1:0]             write_epoch;
  logic [BANKS-1:0]             return_valid;
  logic [BANKS-1:0][DATA_W-1:0] return_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bpa_bank_accumulator u_accumulator (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .grant_valid (grant_valid[b]),
      .grant_zero  (grant_zero[b]),
      .grant_epoch (grant_epoch[b]),
      .grant_addr  (grant_addr[b]),
      .grant_sample(grant_sample[b]),
      .clear_valid (clear_valid),
      .clear_addr  (clear_addr),
      .write_valid (write_valid[b]),
      .write_epoch (write_epoch[b]),
      .return_valid(return_valid[b]),
      .return_data (return_data[b]),
      .bist_en     (bist_en),
      .bist_a_men  (bist_men[0]),
      .bist_a_wen  (bist_wen[0]),
      .bist_a_ren  (bist_ren[0]),
      .bist_b_men  (bist_men[1]),
      .bist_b_wen  (bist_wen[1]),
      .bist_b_ren  (bist_ren[1]),
      .bist_addr   (bist_addr),
      .bist_din    (bist_din),
      .bist_a_dout (bist_dout[0][b]),
      .bist_b_dout (bist_dout[1][b])
    );
  end

  // retire
  bpa_retire_unit u_retire (
    .clk         (clk),
    .rst_n       (rst_n),
    .retire_req  (retire_req),
    .retire_slot (retire_slot),
    .retire_done (retire_done),
    .ret_ready   (ret_ready),
    .ret_valid   (ret_valid),
    .ret_last    (ret_last),
    .ret_data    (ret_data),
    .retire_valid(retire_valid),
    .retire_bank (retire_bank),
    .retire_addr (retire_addr),
    .return_valid(return_valid),
    .return_data (return_data)
  );

  // chirp completion
  bpa_chirp_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .push_valid     (req_valid),
    .push_epoch     (req_epoch),
    .chirp_end      (chirp_end),
    .chirp_end_epoch(chirp_end_epoch),
    .write_valid    (write_valid),
    .write_epoch    (write_epoch),
    .issue_hold     (issue_hold),
    .chirp_done     (chirp_done)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!retire_req || clear_done);
    end
  end

endmodule
