module bpa_reg_port (
  // register clock side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // core clock side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        irq
);

  // request capture on reg_clk
  logic request;
  logic ack_seen;
  logic capture;
  logic held_we;
  logic [7:0] held_addr;
  logic [31:0] held_wdata;
  logic ack_level;
  logic [31:0] read_hold;

  // the acknowledge synchronizer resets to one, which keeps the held request
  // fields closed while the port is in reset; the minimum reg_rst_n length
  // lets the core side drop its acknowledge before the port leaves reset
  bpa_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (ack_level),
    .q    (ack_seen)
  );

  assign capture = reg_req && !reg_ack && !request && !ack_seen;

  // no acknowledge while the core is in reset: an access that the core carried
  // out just before its reset stays requested and is done again after it.
  // rst_n is asserted at any moment against reg_clk, so reg_ack is the one
  // register that samples core_ready: the request flag clears from reg_ack,
  // and the read data load without a term on the reset. An access that meets
  // the assertion is either acknowledged and not repeated, or not acknowledged
  // and carried out once more after the release.
  logic core_ready;

  bpa_reset_sync u_core_ready_sync (
    .clk       (reg_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .rst_sync_n(core_ready)
  );

  always_ff @(posedge reg_clk) begin
    if (capture) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (capture) begin
        request <= 1'b1;
      end else if (reg_ack) begin
        request <= 1'b0;
      end

      if (request && ack_seen && core_ready) begin
        reg_ack <= 1'b1;
      end else if (!reg_req && !ack_seen) begin
        reg_ack <= 1'b0;
      end

      if (request && ack_seen && !reg_ack) begin
        reg_rdata <= read_hold;
      end
    end
  end

  bpa_sync2 u_irq_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (irq),
    .q    (reg_irq)
  );

  // access on clk
  logic request_seen;
  logic taken;

  bpa_sync2 u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      access_valid <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access_valid <= request_seen && !taken;

      taken <= request_seen;

      if (access_valid) begin
        ack_level <= 1'b1;
      end else if (!request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // the held fields are stable while request_seen is high, so they are taken
  // here without a synchronizer
  always_ff @(posedge clk) begin
    if (request_seen && !taken) begin
      access_write <= held_we;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end

    if (access_valid) begin
      read_hold <= access_rdata;
    end
  end

endmodule
