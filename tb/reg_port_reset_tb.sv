// rst_n can fall inside the setup and hold window of the acknowledging
// reg_clk edge, where the registers that sample the port's reg_clk copy of it
// may resolve the fall apart. Two-state simulation cannot show that, so the
// split case forces reg_ack to the late resolution just after that edge.
module reg_port_reset_tb;
  import bpa_tb_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 8.474;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real DRIVE_DELAY_NS = 0.5;
  localparam real CORE_RESET_NS = 400.0;
  localparam real RACE_NS = 0.2;
  localparam int REG_TIMEOUT = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [9:0] scan_out;
  wire bist_done;
  wire bist_fail;

  baeza_bpa dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    #2000000.0;
    fail("watchdog: run still going after 2 ms");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // the master's request, as the monitors see it
  bit outstanding = 0;         // reg_req raised, reg_ack not yet seen
  bit cur_we;
  logic [7:0] cur_addr;
  logic [31:0] cur_wdata;
  int access_edges = 0;        // reg_clk edges from request to acknowledge
  int release_edges = 0;       // reg_clk edges from the request's fall to the acknowledge's
  int carried_since_raise = 0; // matching accesses carried out on clk
  int carried_since_release = 0;
  bit reset_met = 0;           // rst_n asserted while the request was raised
  real race_ns = -1.0;         // time at which the case let rst_n fall at an edge

  // accesses carried out on clk
  always @(posedge clk) begin
    if (rst_n && dut.u_reg_port.access_valid) begin
      if (!outstanding)
        fail($sformatf("access to %h (write %0d) carried out with no request outstanding: repeated after its acknowledge",
                       dut.u_reg_port.access_addr, dut.u_reg_port.access_write));
      else if (dut.u_reg_port.access_write !== cur_we || dut.u_reg_port.access_addr !== cur_addr ||
               (cur_we && dut.u_reg_port.access_wdata !== cur_wdata))
        fail($sformatf("access to %h (write %0d) carried out for the request to %h (write %0d): another access's fields",
                       dut.u_reg_port.access_addr, dut.u_reg_port.access_write, cur_addr, cur_we));
      else begin
        carried_since_raise++;
        carried_since_release++;
        if (carried_since_raise > (reset_met ? 2 : 1))
          fail($sformatf("access to %h carried out %0d times", cur_addr, carried_since_raise));
      end
    end
  end

  always @(negedge rst_n) begin
    if (outstanding)
      reset_met = 1;
  end

  bit release_met = 0;         // rst_n released while the request was raised

  always @(posedge rst_n) begin
    carried_since_release = 0;
    if (outstanding)
      release_met = 1;
  end

  // reg_ack rises only while the master requests, and not inside a core reset
  // (the edge at which the case lets rst_n fall aside)
  always @(posedge reg_ack) begin
    if (reg_rst_n) begin
      if (!reg_req)
        fail("reg_ack rose with no request");
      if (!rst_n && $realtime - race_ns > RACE_NS + 1.0)
        fail($sformatf("reg_ack rose while rst_n is asserted, %0.1f ns after it fell", $realtime - race_ns));
    end
  end

  // four-phase master
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    while (reg_ack)
      @(posedge reg_clk);
    #(DRIVE_DELAY_NS);
    cur_we = write;
    cur_addr = address;
    cur_wdata = data;
    carried_since_raise = 0;
    carried_since_release = 0;
    reset_met = !rst_n;
    release_met = 0;
    outstanding = 1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack)
        break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for the access to %h", address));
        break;
      end
    end
    rdata = reg_rdata;
    access_edges = waited + 1;
    if (reg_ack) begin
      if (carried_since_raise == 0)
        fail($sformatf("access to %h acknowledged but never carried out: lost", address));
      else if (release_met && carried_since_release == 0)
        fail($sformatf("access to %h acknowledged after the core reset without being carried out after it", address));
    end
    #(DRIVE_DELAY_NS);
    outstanding = 0;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited >= REG_TIMEOUT)
      fail("reg_ack did not fall");
    release_edges = waited;
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected_value, string label);
    logic [31:0] data;
    access(1'b0, address, 32'd0, data);
    if (data !== expected_value)
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected_value));
  endtask

  task automatic core_reset_pulse_end();
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    // requests are raised four reg_clk cycles or more after a release
    repeat (8) @(posedge reg_clk);
  endtask

  logic [31:0] r0_reset;
  logic [31:0] y0_reset;

  // One case: R0 holds a value, a read of Y0 leaves other data in reg_rdata,
  // then the access under test meets a core reset. when = 0: rst_n falls
  // RACE_NS before the acknowledging edge; 1: likewise, and reg_ack resolves
  // the fall late (acknowledges); 2: rst_n falls RACE_NS after that edge.
  task automatic run_case(bit is_write, int when);
    string name;
    logic [31:0] old_r0;
    logic [31:0] new_r0;
    logic [31:0] other;
    logic [31:0] rdata;
    logic [31:0] expected_rdata;
    logic [31:0] expected_r0;
    bit acknowledged_at_race;
    string kind;
    string moment;
    kind = is_write ? "write" : "read";
    case (when)
      0: moment = "before";
      1: moment = "split";
      default: moment = "after";
    endcase
    name = {kind, "_", moment};
    old_r0 = 32'h39C;
    new_r0 = 32'h5A7;
    other = 32'h0C3;
    write(ADDR_R0, old_r0);
    write(ADDR_Y0, other);
    expect_read(ADDR_Y0, other, {name, " set-up"});
    expect_read(ADDR_R0, old_r0, {name, " set-up"});
    expect_read(ADDR_Y0, other, {name, " set-up"});

    fork
      access(is_write, ADDR_R0, new_r0, rdata);
      begin
        // the acknowledging edge follows the first edge after which the
        // request flag and the synchronized acknowledge are both high
        forever begin
          @(posedge reg_clk);
          #0.01;
          if (dut.u_reg_port.request && dut.u_reg_port.ack_seen && !reg_ack)
            break;
        end
        if (when == 2) begin
          @(posedge reg_clk);
          #(RACE_NS);
          if (reg_ack !== 1'b1)
            fail($sformatf("%s: reg_ack not set at the acknowledging edge; the bench missed the edge", name));
          race_ns = $realtime;
          rst_n = 1'b0;
        end else begin
          #(REG_PERIOD_NS - 0.01 - RACE_NS);
          race_ns = $realtime;
          rst_n = 1'b0;
          @(posedge reg_clk);
          #0.1;
          if (reg_ack !== 1'b0)
            fail($sformatf("%s: reg_ack set at an edge after rst_n fell", name));
          if (when == 1) begin
            force dut.u_reg_port.reg_ack = 1'b1;
            #0.1;
            release dut.u_reg_port.reg_ack;
          end
        end
        core_reset_pulse_end();
      end
    join

    acknowledged_at_race = (when != 0);
    if (is_write) begin
      // acknowledged: carried out before the reset, which cleared it;
      // not acknowledged: carried out once more after the release
      expected_r0 = acknowledged_at_race ? r0_reset : new_r0;
    end else begin
      expected_rdata = acknowledged_at_race ? old_r0 : r0_reset;
      if (rdata !== expected_rdata)
        fail($sformatf("%s: the read under test returned %h, expected %h", name, rdata, expected_rdata));
      expected_r0 = r0_reset;
    end
    // wait out any later acknowledge of the same access
    repeat (16) @(posedge reg_clk);
    expect_read(ADDR_R0, expected_r0, {name, " after"});
    expect_read(ADDR_Y0, y0_reset, {name, " after"});
    write(ADDR_Y0, other);
    expect_read(ADDR_Y0, other, {name, " after"});
    expect_read(ADDR_R0, expected_r0, {name, " after"});
    $display("case %s done, %0d errors so far", name, errors);
  endtask

  initial begin
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    begin
      logic [31:0] data;
      access(1'b0, ADDR_R0, 32'd0, data);
      r0_reset = data;
      $display("an access raised after both releases: reg_ack rises at reg_clk edge %0d after reg_req rises and falls at edge %0d after reg_req falls",
               access_edges - 1, release_edges - 1);
      access(1'b0, ADDR_Y0, 32'd0, data);
      y0_reset = data;
      $display("R0 resets to %h, Y0 to %h", r0_reset, y0_reset);
    end
    for (int when = 0; when < 3; when++) begin
      run_case(1'b1, when);
      run_case(1'b0, when);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
