module bpa_tb;
  import bpa_tb_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_RESET_NS = 160.0;
  localparam int CLEAR_CYCLES = 512;
  localparam int REG_TIMEOUT = 400;
  localparam int BIST_BOUND = 32768;
  localparam real DRIVE_DELAY_NS = 0.5;

  // run options
  string test_name;
  int unsigned seed;
  real period_ns;
  real reg_phase_ns;
  real core_reset_ns;
  int lanes;
  int errors;
  int words_checked;
  real reg_request_time;
  real reg_ack_time;

  // ports
  logic clk;
  logic rst_n;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  wire s_axis_tready;
  logic s_axis_tlast;
  logic s_axis_tuser;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready;
  wire m_axis_tlast;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  logic test_mode;
  logic scan_en;
  logic [9:0] scan_in;
  wire [9:0] scan_out;
  logic bist_mode;
  wire bist_done;
  wire bist_fail;

  baeza_bpa dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic start_watchdog(real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.1f us", limit_us));
        finish_run();
      end
    join_none
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.474;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.001;
    #(reg_phase_ns);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle;
  longint core_release_cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge rst_n)
    core_release_cycle = cycle;

  // outputs are judged only once the first reset has acted
  bit armed = 0;

  initial begin
    #100.0;
    armed = 1;
  end

  // no transfer while in reset
  always @(posedge clk) begin
    if (armed && !rst_n && s_axis_tready)
      fail("s_axis_tready high while rst_n is asserted");
    if (armed && !rst_n && m_axis_tvalid)
      fail("m_axis_tvalid high while rst_n is asserted");
    if (armed && rst_n && s_axis_tready && cycle - core_release_cycle < CLEAR_CYCLES)
      fail($sformatf("s_axis_tready high %0d cycles after rst_n release, before the start-up clear", cycle - core_release_cycle));
  end

  always @(posedge reg_ack) begin
    if (armed && !rst_n)
      fail($sformatf("reg_ack rose while rst_n is asserted, %0.1f ns after the request", $realtime - reg_request_time));
    if (armed && !reg_rst_n)
      fail("reg_ack rose while reg_rst_n is asserted");
  end

  always @(posedge reg_clk) begin
    if (armed && !reg_rst_n && reg_ack)
      fail("reg_ack high while reg_rst_n is asserted");
  end

  // column and chirp times at the ports
  real column_start_ns[$];
  real column_end_ns[$];
  int column_number[$];
  int started_column = -1;
  real load_start_ns[$];
  real load_end_ns[$];

  always @(posedge clk) begin
    if (armed && rst_n && s_axis_tvalid && s_axis_tready) begin
      if (s_axis_tuser)
        load_start_ns.push_back($realtime);
      if (s_axis_tlast)
        load_end_ns.push_back($realtime);
    end
  end

  // output checker
  int ready_percent = 100;
  int unsigned ready_random = 32'h1234_5678;
  bit output_held;
  logic [32:0] output_held_word;
  int column_word;

  always @(posedge clk) begin
    if (ready_percent >= 100)
      m_axis_tready <= 1'b1;
    else if (ready_percent <= 0)
      m_axis_tready <= 1'b0;
    else
    begin
      ready_random = ready_random ^ (ready_random << 13);
      ready_random = ready_random ^ (ready_random >> 17);
      ready_random = ready_random ^ (ready_random << 5);
      m_axis_tready <= (ready_random % 100) < ready_percent;
    end
  end

  always @(posedge clk) begin
    word_t word;
    if (!rst_n || !armed) begin
      output_held = 0;
      column_word = 0;
    end else begin
      if (output_held && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== output_held_word))
        fail($sformatf("output changed while stalled: held %h, now valid %b %h", output_held_word, m_axis_tvalid, {m_axis_tlast, m_axis_tdata}));
      output_held = 0;
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected output word %h", {m_axis_tlast, m_axis_tdata}));
        end else begin
          word = expected.pop_front();
          if (column_word == 0) begin
            column_start_ns.push_back($realtime);
            started_column = int'(word.column);
          end
          if (word.last) begin
            column_end_ns.push_back($realtime);
            column_number.push_back(int'(word.column));
          end
          if ({m_axis_tlast, m_axis_tdata} !== {word.last, word.data})
            fail($sformatf("column %0d word %0d: got last %b data %h, expected last %b data %h", word.column, column_word, m_axis_tlast, m_axis_tdata, word.last, word.data));
          column_word = word.last ? 0 : column_word + 1;
        end
        words_checked++;
      end else if (m_axis_tvalid) begin
        output_held = 1;
        output_held_word = {m_axis_tlast, m_axis_tdata};
      end
    end
  end

  // register port master
  bit reg_busy = 0;

  always @(negedge reg_rst_n)
    reg_req = 1'b0;

  // one process runs every register transfer, so the handshake is built once
  bit reg_call = 0;
  bit reg_call_write;
  logic [7:0] reg_call_address;
  logic [31:0] reg_call_data;
  logic [31:0] reg_call_rdata;
  bit reg_call_completed;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit completed);
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1;
    reg_call_write = write;
    reg_call_address = address;
    reg_call_data = data;
    reg_call = 1;
    wait (!reg_call);
    rdata = reg_call_rdata;
    completed = reg_call_completed;
    reg_busy = 0;
  endtask

  initial begin
    int waited;
    forever begin
      wait (reg_call);
      reg_call_completed = 0;
      reg_call_rdata = 0;
      @(posedge reg_clk);
      while (reg_ack || !reg_rst_n)
        @(posedge reg_clk);
      // inputs change after the edge, as from a register
      #(DRIVE_DELAY_NS);
      reg_req = 1'b1;
      reg_we = reg_call_write;
      reg_addr = reg_call_address;
      reg_wdata = reg_call_data;
      reg_request_time = $realtime;
      reg_ack_time = 1.0e12;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (!reg_rst_n)
          break;
        if (reg_ack) begin
          reg_call_completed = 1;
          reg_call_rdata = reg_rdata;
          reg_ack_time = $realtime;
          break;
        end
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for address %h", reg_call_address));
          break;
        end
      end
      #(DRIVE_DELAY_NS);
      reg_req = 1'b0;
      if (reg_call_completed) begin
        waited = 0;
        while (reg_ack && reg_rst_n && waited < REG_TIMEOUT) begin
          @(posedge reg_clk);
          waited++;
        end
        if (waited >= REG_TIMEOUT)
          fail("reg_ack did not fall");
      end
      reg_call = 0;
    end
  end

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, unused, completed);
    if (completed)
      write_register(address, data);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, 32'd0, data, completed);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected_value, logic [31:0] mask, string label);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected_value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", label, address, data, expected_value, mask));
  endtask

  task automatic expect_idle_registers(string label);
    reg_expect(ADDR_CHIRPS, read_register(ADDR_CHIRPS, lanes), 32'hFFFF_FFFF, label);
    reg_expect(ADDR_LAST_TAG, read_register(ADDR_LAST_TAG, lanes), 32'hFFFF_FFFF, label);
    reg_expect(ADDR_RETIRES, read_register(ADDR_RETIRES, lanes), 32'hFFFF_FFFF, label);
    reg_expect(ADDR_BASE, read_register(ADDR_BASE, lanes), 32'hFFFF_FFFF, label);
    reg_expect(ADDR_SCROLL, read_register(ADDR_SCROLL, lanes), 32'h0000_000F, label);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1F, label);
  endtask

  logic [7:0] reset_addresses[16] = '{ADDR_CTRL, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_SCROLL, ADDR_BASE, ADDR_LEAD,
                                      ADDR_CHIRPS, ADDR_LAST_TAG, ADDR_RETIRES, ADDR_R0, ADDR_Y0, ADDR_PITCH, ADDR_DCOL,
                                      ADDR_WINDOW, ADDR_PHI0, ADDR_DPHI};

  task automatic expect_reset_registers(string label);
    logic [31:0] data;
    reg_expect(ADDR_ID, 32'h4250_4100, 32'hFFFF_FF00, label);
    foreach (reset_addresses[i])
      reg_expect(reset_addresses[i], read_register(reset_addresses[i], lanes), 32'hFFFF_FFFF, label);
    reg_read(ADDR_STATUS, data);
    if (data[2:1] !== 2'b00 || data[31:5] !== 0 || (!bist_mode && data[4:3] !== 2'b00))
      fail($sformatf("%s: STATUS reads %h after reset", label, data));
  endtask

  task automatic commit_geometry(geometry_t g);
    reg_write(ADDR_R0, {20'd0, g.r0});
    reg_write(ADDR_Y0, {20'd0, g.y0});
    reg_write(ADDR_PITCH, {30'd0, g.pitch});
    reg_write(ADDR_DCOL, {20'd0, g.dcol});
    reg_write(ADDR_WINDOW, g.window);
    reg_write(ADDR_PHI0, {16'd0, g.phi0});
    reg_write(ADDR_DPHI, {16'd0, g.dphi});
    reg_write(ADDR_COMMIT, 32'd1);
  endtask

  function automatic geometry_t nominal_geometry();
    geometry_t g;
    g.r0 = 12'd200;
    g.y0 = 12'd198;
    g.pitch = 2'd0;
    g.dcol = 12'h100;
    g.window = {6'd0, 10'd128, 7'd0, 9'd0};
    g.phi0 = 16'(random32());
    g.dphi = 16'(random32());
    return g;
  endfunction

  function automatic logic [31:0] window_word(int b0, int ns);
    return {6'd0, 10'(ns), 7'd0, 9'(b0)};
  endfunction

  function automatic geometry_t random_geometry();
    geometry_t g;
    int r0;
    int y0;
    r0 = random_range(120, 700);
    g.r0 = 12'(r0);
    y0 = r0 - random_range(-20, 150);
    g.y0 = 12'(y0 < 0 ? 0 : y0);
    g.pitch = 2'(random_range(0, 3));
    g.dcol = 12'(random_range(16, 1024));
    g.window = window_word(random_range(0, 300), (random32() % 8 == 0) ? random_range(0, 3) : random_range(64, 212));
    g.phi0 = 16'(random32());
    g.dphi = 16'(random32());
    return g;
  endfunction

  // resets
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic wait_reg_cycles(int count);
    repeat (count)
      @(posedge reg_clk);
  endtask

  bit traffic_abort = 0;

  task automatic core_reset(real extra_ns);
    traffic_abort = 1;
    rst_n = 1'b0;
    reset();
    #(core_reset_ns + extra_ns);
    rst_n = 1'b1;
    traffic_abort = 0;
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
    end while (!data[0] && polls < 400);
    if (!data[0])
      fail("STATUS.READY did not rise after reset");
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset();
    #(core_reset_ns);
    @(negedge clk);
    reg_rst_n = 1'b1;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    wait_ready();
    reg_expect(ADDR_ID, 32'h4250_4100, 32'hFFFF_FF00, "ID");
    begin
      logic [31:0] id;
      reg_read(ADDR_ID, id);
      lanes = int'(id[7:0]);
      if (lanes != 3 && lanes != 4)
        fail($sformatf("ID gives %0d lanes", lanes));
    end
  endtask

  // chirp input
  logic [15:0] chirp_tag;
  bit hold_release = 0;

  task automatic drive_beat(logic [63:0] data, bit user, bit last, output bit accepted);
    bit taken;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    accepted = 0;
    forever begin
      @(posedge clk);
      taken = s_axis_tready && rst_n;
      #(DRIVE_DELAY_NS);
      if (traffic_abort)
        break;
      if (taken) begin
        accepted = 1;
        break;
      end
    end
  endtask

  task automatic stream_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  localparam int SAMPLES_RANDOM = 0;
  localparam int SAMPLES_PUSH = 1;
  localparam int SAMPLES_ALTERNATE = 2;
  localparam int SAMPLES_BIG = 3;

  function automatic void make_samples(int kind, int amplitude);
    int sign;
    int i_value;
    int q_value;
    sign = (random32() % 2 == 0) ? 1 : -1;
    for (int b = 0; b < BINS; b++) begin
      case (kind)
        SAMPLES_PUSH: begin
          i_value = sign * amplitude;
          q_value = -sign * amplitude;
        end
        SAMPLES_ALTERNATE: begin
          i_value = (b % 2 == 0) ? sign * amplitude : -sign * amplitude;
          q_value = (b % 4 < 2) ? amplitude : -amplitude;
        end
        SAMPLES_BIG: begin
          i_value = random_range(-32768, 32767);
          q_value = random_range(-32768, 32767);
        end
        default: begin
          i_value = random_range(-amplitude, amplitude);
          q_value = random_range(-amplitude, amplitude);
        end
      endcase
      samples[b] = {q_value[15:0], i_value[15:0]};
    end
  endfunction

  function automatic logic [63:0] header_beat(logic [23:0] position, logic [15:0] tag);
    return {16'(random32()), tag, 8'(random32()), position};
  endfunction

  function automatic logic [63:0] sample_beat(int n);
    return {samples[2 * n - 1], samples[2 * n - 2]};
  endfunction

  // antenna position that adds an automatic scroll, or one that does not
  function automatic logic [23:0] next_position(bit scroll);
    logic [15:0] target;
    target = base + 16'(pending) + lead;
    if (scroll)
      return {target + 16'(random_range(0, 1)), 8'(random32())};
    return {target - 16'(random_range(1, 3)), 8'(random32())};
  endfunction

  // one process drives every packet, so the beat handshake is built once
  typedef struct packed {
    logic user;
    logic last;
    logic [63:0] data;
  } beat_t;

  beat_t packet_beats[$];
  bit packet_call = 0;
  bit packet_good;
  bit packet_hold_last;
  bit packet_accepted;
  logic [23:0] packet_position;

  task automatic send_packet(bit good, bit hold_last, logic [23:0] position, output bit accepted);
    packet_good = good;
    packet_hold_last = hold_last;
    packet_position = position;
    packet_call = 1;
    wait (!packet_call);
    accepted = packet_accepted;
  endtask

  initial begin
    bit beat_accepted;
    int count;
    forever begin
      wait (packet_call);
      packet_accepted = 0;
      beat_accepted = 1;
      count = packet_beats.size();
      for (int n = 0; n < count && beat_accepted; n++) begin
        if (n == count - 1 && packet_hold_last) begin
          stream_idle();
          wait (hold_release || traffic_abort);
          wait_cycles(1);
        end
        drive_beat(packet_beats[n].data, packet_beats[n].user, packet_beats[n].last, beat_accepted);
      end
      stream_idle();
      if (beat_accepted && packet_good) begin
        accept_header(packet_position);
        run_chirp(packet_position, chirp_tag);
      end
      packet_accepted = beat_accepted;
      packet_call = 0;
    end
  end

  task automatic send_chirp(logic [23:0] position, bit hold_last, output bit accepted);
    chirp_tag++;
    // the scroll order is only defined while a scroll is already pending
    if (ctrl[1] && pending == 0 && header_scrolls(position))
      fail("bench: automatic scroll with none pending leaves the order to the design");
    packet_beats.delete();
    packet_beats.push_back({1'b1, 1'b0, header_beat(position, chirp_tag)});
    for (int n = 1; n <= 256; n++)
      packet_beats.push_back({1'b0, n == 256, sample_beat(n)});
    send_packet(1'b1, hold_last, position, accepted);
  endtask

  task automatic stream_chirps(int count, int kind, int amplitude);
    bit accepted;
    for (int i = 0; i < count; i++) begin
      make_samples(kind, amplitude);
      send_chirp(next_position(1), 1'b0, accepted);
      if (!accepted)
        break;
    end
    stream_idle();
  endtask

  task automatic wait_chirps_done(string label);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_CHIRPS, data);
      polls++;
    end while (data[15:0] != chirps && polls < 2000);
    if (data[15:0] != chirps)
      fail($sformatf("%s: %0d chirps completed, expected %0d", label, data[15:0], chirps));
  endtask

  task automatic wait_drained(string label, int limit);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0)
      fail($sformatf("%s: %0d output words missing", label, expected.size()));
  endtask

  task automatic wait_idle(string label);
    wait_chirps_done(label);
    wait_drained(label, 40000);
    expect_idle_registers(label);
  endtask

  task automatic prime_scrolls(int count);
    for (int i = 0; i < count; i++)
      reg_write(ADDR_SCROLL, 32'd1);
  endtask

  // sustained workload
  real done_times[$];

  task automatic watch_chirp_done(int count);
    int waited;
    for (int k = 0; k < count; k++) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (!reg_irq && waited < 20000);
      if (!reg_irq) begin
        fail("reg_irq did not rise for CHIRP_DONE");
        return;
      end
      done_times.push_back($realtime);
      reg_write(ADDR_IRQ_STATUS, IRQ_CHIRP_DONE);
      wait_reg_cycles(4);
    end
  endtask

  // peak window: a column of partition 0 leaves while a chirp scatters and the next one loads
  task automatic peak_window();
    int pick;
    bit loading;
    real start_ns;
    real end_ns;
    pick = -1;
    for (int k = column_end_ns.size() / 2; k < column_end_ns.size() && pick < 0; k++)
      if (column_number[k] % 4 == 0)
        pick = k;
    if (pick < 0 || column_start_ns.size() != column_end_ns.size()) begin
      fail("no column of partition 0 for the peak window");
      return;
    end
    start_ns = column_start_ns[pick];
    end_ns = column_end_ns[pick];
    loading = 0;
    for (int i = 0; i < load_start_ns.size() && i < load_end_ns.size(); i++)
      if (load_start_ns[i] < start_ns && load_end_ns[i] > end_ns)
        loading = 1;
    if (!loading)
      fail($sformatf("no chirp loads all through column %0d", column_number[pick]));

    // column k is retired by chirp k, which still scatters
    if (pick >= done_times.size() || done_times[pick] <= end_ns)
      fail($sformatf("chirp %0d done before column %0d has left", pick, column_number[pick]));
    $display("workload: peak window on column %0d, %0d cycles", column_number[pick], longint'((end_ns - start_ns) / period_ns + 0.5));
    $display("FIGURE peak_start_ns %0d", longint'($floor(start_ns)));
    $display("FIGURE peak_end_ns %0d", longint'($ceil(end_ns)));
  endtask

  task automatic test_workload();
    int count;
    longint longest;
    longint interval;
    count = 24;
    start_watchdog(400.0);
    ready_percent = 100;
    power_on();
    $display("FIGURE lanes %0d", lanes);
    commit_geometry(nominal_geometry());
    reg_write(ADDR_LEAD, 32'd32);
    reg_write(ADDR_IRQ_ENABLE, IRQ_CHIRP_DONE);
    prime_scrolls(1);
    reg_write(ADDR_CTRL, 32'h3);
    fork
      stream_chirps(count, SAMPLES_RANDOM, 4096);
      watch_chirp_done(count);
    join
    wait_drained("workload", 20000);
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    expect_idle_registers("workload end");
    if (done_times.size() != count)
      fail($sformatf("%0d CHIRP_DONE interrupts for %0d chirps", done_times.size(), count));
    longest = 0;
    for (int k = 1; k < done_times.size(); k++) begin
      interval = longint'((done_times[k] - done_times[k - 1]) / period_ns + 0.5);
      if (interval > longest)
        longest = interval;
    end
    $display("workload: %0d chirps, %0d valid updates, %0d words checked", count, valid_updates, words_checked);
    $display("FIGURE chirp_cycles %0d", longest);
    if (done_times.size() > 1) begin
      $display("FIGURE steady_start_ns %0d", longint'(done_times[0]));
      $display("FIGURE steady_end_ns %0d", longint'(done_times[done_times.size() - 1]));
    end
    peak_window();
    if (longest * 4 * lanes * 8 > 8192 * 10)
      fail($sformatf("chirp_cycles %0d above the limit of %0d", longest, 8192 * 10 / (8 * 4 * lanes)));
  endtask

  // pitch 2 and 4 with saturating sums
  task automatic pitch_phase(int pitch, int dcol, int count);
    geometry_t g;
    int kind;
    int amplitude;
    bit accepted;
    g = nominal_geometry();
    g.pitch = 2'(pitch);
    g.dcol = 12'(dcol);
    g.phi0 = 16'(random_range(0, 3) * 16384);
    g.dphi = 16'd0;
    for (int i = 0; i < count; i++) begin
      if (i % 4 == 0) begin
        wait_chirps_done("pitch phase");
        g.window = window_word(random_range(0, 300), 128);
        commit_geometry(g);
        if (pitch == 3)
          begin
            logic [31:0] data;
            reg_read(ADDR_PITCH, data);
            if (data != 2 && data != 3)
              fail($sformatf("PITCH written 3 reads %0d", data));
          end
      end
      if (i < 3) begin
        kind = SAMPLES_PUSH;
        amplitude = 12000;
      end else begin
        kind = random_range(0, 3);
        amplitude = (random32() % 2 == 0) ? 200 : random_range(1000, 20000);
      end
      make_samples(kind, amplitude);
      send_chirp(next_position(1), 1'b0, accepted);
    end
    stream_idle();
  endtask

  // chirp boundaries at pitch 4
  task automatic retire_window();
    int retired;
    int count;
    retired = 0;
    while (retired < COLUMNS) begin
      count = COLUMNS - retired;
      if (count > PENDING_MAX - pending)
        count = PENDING_MAX - pending;
      prime_scrolls(count);
      retired = retired + pending;
      send_plain(pending, 0);
    end
  endtask

  function automatic int big_kind();
    int pick;
    pick = random_range(0, 3);
    return (pick == 0) ? SAMPLES_ALTERNATE : (pick == 1) ? SAMPLES_PUSH : SAMPLES_BIG;
  endfunction

  // the first chirp ends on the bins that the second one starts with, so the
  // tail of one and the head of the next meet at the same pixels in the queues
  task automatic order_round();
    geometry_t g;
    logic [23:0] position;
    bit accepted;
    bit first_sent;
    int first_bin;
    int first_count;
    int overlap;
    g.pitch = 2'd2;
    g.r0 = 12'(random_range(150, 400));
    first_bin = random_range(0, 150);
    first_count = random_range(72, 120);
    g.y0 = 12'(int'(g.r0) + first_bin + random_range(-4, 24));
    g.dcol = 12'(random_range(12'h100, 12'hC00));
    g.window = window_word(first_bin, first_count);
    g.phi0 = 16'(random_range(0, 3) * 16384);
    g.dphi = (random32() % 2 == 0) ? 16'd0 : 16'(random_range(1, 64));
    wait_chirps_done("order round");
    commit_geometry(g);
    position = {base + 16'(random_range(0, 63)), 8'(random32())};
    overlap = random_range(6, 18);
    first_sent = 0;
    hold_release = 0;
    fork
      begin
        make_samples(big_kind(), random_range(12000, 24000));
        send_chirp(position, 1'b0, accepted);
        first_sent = 1;
        make_samples(big_kind(), random_range(12000, 24000));
        send_chirp(position, 1'b1, accepted);
      end
      begin
        wait (first_sent);
        wait_chirp_started();
        reg_write(ADDR_WINDOW, window_word(first_bin + (first_count & ~3) - overlap, random_range(48, 96)));
        reg_write(ADDR_COMMIT, 32'd1);
        hold_release = 1;
      end
    join
    stream_idle();
  endtask

  task automatic test_pitch();
    geometry_t g;
    start_watchdog(1200.0);
    ready_percent = 100;
    power_on();
    reg_write(ADDR_LEAD, 32'd32);
    prime_scrolls(1);
    reg_write(ADDR_CTRL, 32'h3);
    pitch_phase(1, 12'h100, 8);
    pitch_phase(2, 12'h180, 8);
    pitch_phase(3, 12'h0C0, 4);
    wait_idle("pitch phases");

    // chirp boundaries that meet at the same pixels
    reg_write(ADDR_CTRL, 32'h1);
    for (int i = 0; i < 4; i++)
      order_round();
    wait_chirps_done("pitch order rounds");

    // empty chirps retire the window, with bin 0 on valid rows of most columns
    g = nominal_geometry();
    g.window = window_word(0, 0);
    commit_geometry(g);
    retire_window();
    wait_idle("pitch end");
    $display("pitch: %0d chirps, %0d valid updates, %0d words checked", chirps, valid_updates, words_checked);
  endtask

  // scrolls under output back-pressure and queued scrolls
  task automatic send_plain(int count, bit scroll);
    bit accepted;
    for (int i = 0; i < count; i++) begin
      make_samples(SAMPLES_RANDOM, 3000);
      send_chirp(next_position(scroll), 1'b0, accepted);
    end
    stream_idle();
  endtask

  task automatic test_scroll();
    geometry_t g;
    bit accepted;
    start_watchdog(600.0);
    ready_percent = 100;
    power_on();
    g = nominal_geometry();
    g.window = window_word(0, 32);
    commit_geometry(g);
    reg_write(ADDR_CTRL, 32'h1);

    // queued command scrolls
    prime_scrolls(5);
    reg_expect(ADDR_SCROLL, 32'd5, 32'hF, "five scrolls queued");
    send_plain(7, 0);
    wait_idle("queued scrolls");

    // fifteen pending, then one lost
    ready_percent = 0;
    prime_scrolls(15);
    reg_expect(ADDR_SCROLL, 32'd15, 32'hF, "fifteen scrolls queued");
    reg_write(ADDR_SCROLL, 32'd1);
    reg_expect(ADDR_SCROLL, 32'd15, 32'hF, "scroll past fifteen");
    reg_expect(ADDR_IRQ_STATUS, IRQ_SCROLL_LOST, IRQ_SCROLL_LOST, "SCROLL_LOST");
    reg_write(ADDR_IRQ_STATUS, IRQ_SCROLL_LOST);
    reg_expect(ADDR_IRQ_STATUS, 32'd0, IRQ_SCROLL_LOST, "SCROLL_LOST cleared");

    // fill the output buffer, then one retire has to wait for room
    send_plain(15, 0);
    wait_chirps_done("output buffer filling");
    prime_scrolls(3);
    send_plain(2, 0);
    wait_chirps_done("retire waiting for room");
    make_samples(SAMPLES_RANDOM, 3000);
    hold_release = 0;
    fork
      send_chirp(next_position(0), 1'b1, accepted);
      begin
        wait_cycles(200);
        reg_write(ADDR_SCROLL, 32'd1);
        hold_release = 1;
      end
    join
    stream_idle();
    send_plain(1, 0);
    make_samples(SAMPLES_RANDOM, 3000);
    accepted = 0;
    fork
      send_chirp(next_position(0), 1'b0, accepted);
      begin
        wait_cycles(3000);
        if (accepted)
          fail("a third chirp was taken while a retire was waiting for output room");
        ready_percent = 35;
      end
    join
    stream_idle();
    send_plain(3, 0);
    wait_idle("back-pressure");

    // automatic mode with several leads
    ready_percent = 80;
    reg_write(ADDR_CTRL, 32'h3);
    for (int phase = 0; phase < 3; phase++) begin
      reg_write(ADDR_LEAD, 32'(random_range(8, 56)));
      prime_scrolls(2);
      for (int i = 0; i < 8; i++) begin
        make_samples(SAMPLES_RANDOM, 3000);
        send_chirp(next_position(pending > 0 && random32() % 3 != 0), 1'b0, accepted);
      end
      stream_idle();
      wait_idle("automatic scrolls");
    end
    $display("scroll: %0d chirps, %0d retires, %0d words checked", chirps, retires, words_checked);
  endtask

  // register writes in mid-chirp
  task automatic random_register_writes();
    geometry_t g;
    g = random_geometry();
    if (random32() % 2 == 0)
      reg_write(ADDR_R0, (random32() & 32'hFFFF_F000) | {20'd0, g.r0});
    if (random32() % 2 == 0)
      reg_write(ADDR_Y0, {20'd0, g.y0});
    if (random32() % 3 == 0)
      reg_write(ADDR_PITCH, {30'd0, g.pitch});
    if (random32() % 2 == 0)
      reg_write(ADDR_DCOL, {20'd0, g.dcol});
    if (random32() % 2 == 0)
      reg_write(ADDR_WINDOW, g.window | (random32() & 32'hFC00_FE00));
    if (random32() % 2 == 0)
      reg_write(ADDR_PHI0, {16'd0, g.phi0});
    if (random32() % 2 == 0)
      reg_write(ADDR_DPHI, {16'd0, g.dphi});
    if (random32() % 3 == 0)
      reg_write(ADDR_SCROLL, 32'd1);
    if (random32() % 4 == 0)
      reg_write(ADDR_LEAD, 32'(random_range(0, 65535)));
    if (random32() % 4 == 0)
      reg_write(ADDR_IRQ_ENABLE, 32'(random_range(0, 15)));
    if (random32() % 3 != 0) begin
      reg_write(ADDR_COMMIT, 32'd1);
    end
  endtask

  task automatic check_written_registers();
    logic [31:0] data;
    foreach (reset_addresses[i]) begin
      if (reset_addresses[i] >= ADDR_R0) begin
        if (reset_addresses[i] == ADDR_PITCH && written.pitch == 2'd3) begin
          reg_read(ADDR_PITCH, data);
          if (data != 2 && data != 3)
            fail($sformatf("PITCH written 3 reads %0d", data));
        end else begin
          reg_expect(reset_addresses[i], read_register(reset_addresses[i], lanes), 32'hFFFF_FFFF, "written value");
        end
      end
    end
  endtask

  // the last chirp sent has started once all before it are complete and a chirp is in progress
  task automatic wait_chirp_started();
    logic [31:0] status;
    logic [31:0] count;
    int polls;
    polls = 0;
    forever begin
      reg_read(ADDR_CHIRPS, count);
      if (count[15:0] == chirps)
        break;
      if (count[15:0] == chirps - 1) begin
        reg_read(ADDR_STATUS, status);
        if (status[1])
          break;
      end
      polls++;
      if (polls > 1000) begin
        fail("chirp did not start");
        break;
      end
    end
  endtask

  task automatic test_registers();
    bit accepted;
    logic [31:0] data;
    logic [31:0] status_chirps;
    int mid_chirp;
    logic [7:0] read_only[6] = '{ADDR_ID, ADDR_STATUS, ADDR_BASE, ADDR_CHIRPS, ADDR_LAST_TAG, ADDR_RETIRES};
    logic [7:0] unused[6] = '{8'h0B, 8'h0F, 8'h18, 8'h1F, 8'h80, 8'hFF};
    start_watchdog(500.0);
    ready_percent = 90;
    power_on();
    expect_reset_registers("after power-on");

    foreach (unused[i]) begin
      reg_write(unused[i], random32());
      reg_expect(unused[i], 32'd0, 32'hFFFF_FFFF, "unused address");
    end
    foreach (read_only[i]) begin
      reg_write(read_only[i], random32());
    end
    expect_reset_registers("after writes to read-only registers");

    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    reg_expect(ADDR_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE");
    reg_write(ADDR_CTRL, 32'h2);
    make_samples(SAMPLES_RANDOM, 2000);
    fork
      begin
        drive_beat(header_beat(24'h002000, 16'h1234), 1'b1, 1'b0, accepted);
        if (accepted)
          fail("chirp input took a beat while CTRL.ENABLE is low");
      end
      begin
        wait_cycles(300);
        traffic_abort = 1;
        wait_cycles(1);
        traffic_abort = 0;
      end
    join
    stream_idle();
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    commit_geometry(nominal_geometry());

    // each pass writes while one chirp scatters and the next is held before its last beat
    mid_chirp = 0;
    make_samples(SAMPLES_RANDOM, 3000);
    send_chirp(next_position(0), 1'b0, accepted);
    for (int k = 0; k < 12; k++) begin
      make_samples(SAMPLES_RANDOM, 3000);
      hold_release = 0;
      fork
        send_chirp({base + 16'(random_range(0, 63)), 8'(random32())}, 1'b1, accepted);
        begin
          wait_chirp_started();
          random_register_writes();
          reg_read(ADDR_STATUS, data);
          reg_read(ADDR_CHIRPS, status_chirps);
          if (data[1] && status_chirps[15:0] == chirps - 1)
            mid_chirp++;
          check_written_registers();
          hold_release = 1;
        end
      join
      stream_idle();
    end
    wait_idle("register writes");

    // retire a quarter of the window without adding to it
    reg_write(ADDR_WINDOW, window_word(0, 0));
    reg_write(ADDR_COMMIT, 32'd1);
    prime_scrolls(15);
    send_plain(16, 0);
    wait_idle("register flush");

    // interrupt status and the irq line
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, irq_status, 32'h7, "IRQ_STATUS");
    wait_reg_cycles(4);
    if (reg_irq)
      fail("reg_irq high with IRQ_ENABLE clear");
    reg_write(ADDR_IRQ_ENABLE, IRQ_RETIRED);
    wait_reg_cycles(4);
    if (reg_irq !== irq_status[2])
      fail("reg_irq does not follow RETIRED");
    reg_write(ADDR_IRQ_STATUS, IRQ_CHIRP_DONE | IRQ_RETIRED);
    reg_expect(ADDR_IRQ_STATUS, 32'd0, 32'h5, "IRQ_STATUS after clear");
    wait_reg_cycles(4);
    if (reg_irq)
      fail("reg_irq high after RW1C clear");
    $display("registers: %0d chirps, %0d of 12 write sets confirmed mid-chirp, %0d words checked", chirps, mid_chirp, words_checked);
    if (mid_chirp == 0)
      fail("no write set landed while STATUS.SCATTER was high");
  endtask

  // malformed packets
  task automatic send_malformed(int kind);
    bit accepted;
    int length;
    int junk;
    logic [23:0] position;
    position = next_position(1);
    make_samples(SAMPLES_BIG, 0);
    packet_beats.delete();
    case (kind)
      0: begin
        length = random_range(0, 255);
        packet_beats.push_back({1'b1, length == 0, header_beat(position, 16'hDEAD)});
        for (int n = 1; n <= length; n++)
          packet_beats.push_back({1'b0, n == length, sample_beat(n)});
      end
      1: begin
        packet_beats.push_back({1'b1, 1'b0, header_beat(position, 16'hDEAD)});
        for (int n = 1; n <= 256; n++)
          packet_beats.push_back({1'b0, 1'b0, sample_beat(n)});
        junk = random_range(1, 4);
        for (int n = 1; n <= junk; n++)
          packet_beats.push_back({random32() % 2 == 0, n == junk, sample_beat(n)});
      end
      2: begin
        length = random_range(1, 256);
        packet_beats.push_back({1'b1, 1'b0, header_beat(position, 16'hDEAD)});
        for (int n = 1; n <= 256; n++)
          packet_beats.push_back({n == length, n == 256, sample_beat(n)});
      end
      default: begin
        junk = random_range(1, 6);
        for (int n = 1; n <= junk; n++)
          packet_beats.push_back({1'b0, n == junk, sample_beat(n)});
      end
    endcase
    send_packet(1'b0, 1'b0, position, accepted);
    if (kind < 3)
      drop_packet();
  endtask

  task automatic test_malformed();
    logic [31:0] data;
    int kind;
    int count_before;
    int headerless;
    string names[4] = '{"early tlast", "missing tlast", "tuser on a sample beat", "no header"};
    start_watchdog(400.0);
    ready_percent = 100;
    power_on();
    commit_geometry(nominal_geometry());
    reg_write(ADDR_LEAD, 32'd32);
    prime_scrolls(1);
    reg_write(ADDR_CTRL, 32'h3);
    headerless = -1;
    for (int i = 0; i < 12; i++) begin
      kind = i % 4;
      stream_chirps(1, SAMPLES_RANDOM, 3000);
      count_before = drops;
      send_malformed(kind);
      stream_chirps(1, SAMPLES_RANDOM, 3000);
      wait_chirps_done("malformed packets");
      reg_read(ADDR_CHIRPS, data);
      if (kind == 3) begin
        // a discard without a header may count or not, so the first one sets the rule
        if (headerless < 0) begin
          headerless = int'(data[31:16]) - count_before;
          $display("malformed: a discard without a header counts %0d in DROPS", headerless);
        end
        drops = drops + 16'(headerless);
        if (headerless > 0)
          irq_status[1] = 1'b1;
      end
      if (data[31:16] != drops)
        fail($sformatf("%s: DROPS reads %0d, expected %0d", names[kind], data[31:16], drops));
      if (headerless != 0 && headerless != 1 && headerless != -1)
        fail($sformatf("a discard without a header counted %0d drops", headerless));
      if (kind == 0) begin
        reg_expect(ADDR_IRQ_STATUS, IRQ_DROP, IRQ_DROP, "DROP");
        reg_write(ADDR_IRQ_STATUS, IRQ_DROP);
      end
    end
    wait_idle("malformed end");
    prime_scrolls(4);
    send_plain(6, 0);
    wait_idle("malformed flush");
    $display("malformed: %0d chirps, %0d drops, %0d words checked", chirps, drops, words_checked);
  endtask

  // random output back-pressure
  task automatic test_stall();
    int percents[5] = '{50, 15, 90, 5, 35};
    start_watchdog(500.0);
    ready_percent = 100;
    power_on();
    commit_geometry(nominal_geometry());
    reg_write(ADDR_WINDOW, window_word(random_range(0, 64), 64));
    reg_write(ADDR_COMMIT, 32'd1);
    reg_write(ADDR_LEAD, 32'd32);
    prime_scrolls(1);
    reg_write(ADDR_CTRL, 32'h3);
    fork
      stream_chirps(25, SAMPLES_RANDOM, 6000);
      begin
        for (int i = 0; i < 25; i++) begin
          ready_percent = percents[i % 5];
          wait_cycles(random_range(100, 900));
          if (i % 6 == 5) begin
            ready_percent = 0;
            wait_cycles(random_range(200, 1500));
          end
        end
      end
    join
    ready_percent = 40;
    wait_idle("stall end");
    $display("stall: %0d chirps, %0d words checked", chirps, words_checked);
  endtask

  // memory BIST
  // outside mbist mode no controller runs, so both results stay low
  bit bist_output_wrong = 0;

  always @(posedge clk) begin
    if (armed && !bist_mode && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
      if (!bist_output_wrong)
        fail($sformatf("bist_done %b bist_fail %b outside mbist mode", bist_done, bist_fail));
      bist_output_wrong = 1;
    end else begin
      bist_output_wrong = 0;
    end
  end

  // mode changes are made only while rst_n is asserted
  task automatic bist_reset(bit mode);
    rst_n = 1'b0;
    reset();
    #(core_reset_ns / 2.0);
    bist_mode = mode;
    #(core_reset_ns / 2.0);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_bist(string label, output longint length);
    longint start;
    start = cycle;
    wait_cycles(4);
    if (bist_done)
      fail($sformatf("%s: bist_done high at the start of BIST", label));
    while (!bist_done && cycle - start < BIST_BOUND)
      @(posedge clk);
    length = cycle - start;
    if (!bist_done)
      fail($sformatf("%s: bist_done not high within %0d cycles", label, BIST_BOUND));
    if (bist_fail !== 1'b0)
      fail($sformatf("%s: bist_fail high", label));
  endtask

  task automatic test_bist();
    longint length;
    longint rerun;
    int cut;
    logic [31:0] data;
    start_watchdog(600.0);
    ready_percent = 100;
    bist_mode = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(core_reset_ns);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // the first run is cut by a reset, so every controller starts again from mid-march
    wait_cycles(random_range(300, 8000));
    if (bist_done)
      fail("bist_done high in the first run");
    bist_reset(1'b1);
    run_bist("first run", length);
    $display("bist: done after %0d cycles, fail %b", length, bist_fail);
    wait_cycles(50);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail("BIST result did not hold");
    reg_read(ADDR_STATUS, data);
    if (data[4:3] !== 2'b01)
      fail($sformatf("STATUS reads %h after BIST, expected BIST_DONE set and BIST_FAIL clear", data));

    // a reset part-way through restarts every controller from the beginning
    bist_reset(1'b1);
    cut = random_range(200, int'(length) - 200);
    wait_cycles(cut);
    if (bist_done)
      fail($sformatf("bist_done high %0d cycles into a BIST run", cut));
    bist_reset(1'b1);
    run_bist("rerun after a reset", rerun);
    if (rerun != length)
      fail($sformatf("BIST after a reset %0d cycles into the run took %0d cycles, the full run %0d", cut, rerun, length));

    // a reset in mid-run that leaves mbist mode, then traffic on the tested banks
    bist_reset(1'b1);
    wait_cycles(random_range(200, int'(length) - 200));
    bist_reset(1'b0);
    wait_cycles(8);
    wait_ready();
    expect_reset_registers("after a BIST run cut by rst_n");
    start_traffic_setup(0);
    stream_chirps(4, SAMPLES_RANDOM, 3000);
    wait_idle("after a BIST run cut by rst_n");
    reg_read(ADDR_STATUS, data);
    if (data[4:3] !== 2'b00)
      fail($sformatf("STATUS reads %h in func mode after BIST, expected BIST_DONE and BIST_FAIL clear", data));

    // the next BIST after functional traffic
    bist_reset(1'b1);
    run_bist("after traffic", rerun);
    if (rerun != length)
      fail($sformatf("BIST after traffic took %0d cycles, the first run %0d", rerun, length));
    bist_reset(1'b0);
    wait_ready();
    $display("bist: %0d words checked", words_checked);
  endtask

  // resets in mid-traffic
  bit background_running;

  task automatic background_reads();
    logic [31:0] data;
    bit completed;
    while (background_running) begin
      reg_access(1'b0, ADDR_ID, 32'd0, data, completed);
      if (completed && data !== 32'h4250_4100 + 32'(lanes))
        fail($sformatf("ID reads %h", data));
      reg_access(1'b0, ADDR_LEAD, 32'd0, data, completed);
      if (completed && data !== {16'd0, lead})
        fail($sformatf("LEAD reads %h, expected %h", data, lead));
    end
  endtask

  task automatic start_traffic_setup(bit random_setup);
    geometry_t g;
    g = nominal_geometry();
    if (random_setup)
      g.window = window_word(random_range(0, 100), random_range(16, 64));
    commit_geometry(g);
    reg_write(ADDR_LEAD, 32'd32);
    prime_scrolls(1);
    reg_write(ADDR_CTRL, 32'h3);
  endtask

  task automatic test_reset();
    int delay;
    start_watchdog(700.0);
    ready_percent = 70;
    power_on();
    start_traffic_setup(1);

    // rst_n alone in mid-traffic, while a column of partition 0 leaves
    delay = random_range(1500, 4000);
    fork
      stream_chirps(30, SAMPLES_BIG, 0);
      begin
        int starts;
        wait_cycles(delay);
        starts = column_start_ns.size();
        while (column_start_ns.size() == starts || started_column % 4 != 0) begin
          starts = column_start_ns.size();
          @(posedge clk);
        end
        wait_cycles(random_range(0, 60));
        #(period_ns * real'(random_range(10, 90)) / 100.0);
        core_reset(0.0);
        reg_write(ADDR_CTRL, 32'h1);
      end
    join
    stream_idle();
    reg_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after rst_n");
    wait_ready();
    expect_reset_registers("after rst_n in mid-traffic");

    // a full window of retires after the reset
    start_traffic_setup(1);
    stream_chirps(64, SAMPLES_RANDOM, 500);
    wait_idle("window after rst_n");

    // rst_n just after a chirp starts, while the partitions prepare its column table
    // with nothing else in flight the table is prepared from about 35 cycles
    // after the chirp's last beat, so the reset falls 28 to 64 cycles after it
    for (int i = 0; i < 3; i++) begin
      bit accepted;
      int delay_cycles;
      start_traffic_setup(0);
      stream_chirps(1, SAMPLES_RANDOM, 3000);
      wait_chirps_done("before rst_n at a chirp start");
      make_samples(SAMPLES_RANDOM, 3000);
      send_chirp(next_position(1), 1'b0, accepted);
      delay_cycles = random_range(28, 64);
      wait_cycles(delay_cycles);
      core_reset(0.0);
      wait_ready();
      expect_reset_registers($sformatf("after rst_n %0d cycles after a chirp's last beat", delay_cycles));
    end
    start_traffic_setup(1);
    stream_chirps(6, SAMPLES_RANDOM, 3000);
    wait_idle("after rst_n at a chirp start");

    // reg_rst_n alone in mid-traffic
    background_running = 1;
    fork
      begin
        stream_chirps(8, SAMPLES_RANDOM, 3000);
        background_running = 0;
      end
      background_reads();
      begin
        wait_cycles(random_range(500, 1500));
        #(real'(random_range(1, 39)));
        reg_rst_n = 1'b0;
        #(REG_RESET_NS);
        reg_rst_n = 1'b1;
      end
    join
    wait_idle("reg_rst_n in mid-traffic");

    // both together, from the state left by traffic
    background_running = 1;
    fork
      begin
        stream_chirps(6, SAMPLES_BIG, 0);
        background_running = 0;
      end
      background_reads();
      begin
        wait_cycles(random_range(500, 1800));
        #(real'(random_range(1, 39)) / 10.0);
        background_running = 0;
        reg_rst_n = 1'b0;
        fork
          begin
            #(REG_RESET_NS);
            reg_rst_n = 1'b1;
          end
          core_reset(0.0);
        join
        reg_expect(ADDR_ID, 32'h4250_4100 + 32'(lanes), 32'hFFFF_FFFF, "first access after both resets");
      end
    join
    stream_idle();
    wait_ready();
    expect_reset_registers("after both resets");
    start_traffic_setup(0);
    stream_chirps(4, SAMPLES_RANDOM, 3000);
    wait_idle("after both resets");
    $display("reset: %0d words checked", words_checked);
  endtask

  // reset assertion swept over a register transfer
  task automatic sweep_core_reset(int step, int kind);
    logic [31:0] data;
    logic [31:0] value;
    bit completed;
    bit done_before;
    real offset;
    value = 32'(random_range(1, 4000));
    if (value == 32)
      value = 33;
    if (kind == 1)
      reg_write(ADDR_Y0, value & 32'hFFF);
    offset = real'(step) * period_ns + period_ns * real'(random_range(5, 95)) / 100.0;
    fork
      begin
        case (kind)
          0: reg_access(1'b1, ADDR_LEAD, value, data, completed);
          1: reg_access(1'b0, ADDR_Y0, 32'd0, data, completed);
          default: reg_access(1'b1, ADDR_SCROLL, 32'd1, data, completed);
        endcase
      end
      begin
        wait (reg_req === 1'b1);
        #(offset);
        core_reset(0.0);
        // an acknowledge that reaches the master before the release means the access was done before the reset
        done_before = reg_ack || reg_ack_time < $realtime;
      end
    join
    if (!completed)
      fail("register access lost across rst_n");
    case (kind)
      0: reg_expect(ADDR_LEAD, done_before ? 32'd32 : value, 32'hFFFF_FFFF, $sformatf("LEAD write, rst_n %0.1f ns into the transfer", offset));
      1: if (data !== (done_before ? (value & 32'hFFF) : 32'd0))
           fail($sformatf("Y0 read %h with rst_n %0.1f ns into the transfer, done before %b", data, offset, done_before));
      default: reg_expect(ADDR_SCROLL, done_before ? 32'd0 : 32'd1, 32'hF, $sformatf("SCROLL write, rst_n %0.1f ns into the transfer", offset));
    endcase
    if (!done_before && kind == 0)
      write_register(ADDR_LEAD, value);
    if (!done_before && kind == 2)
      pending = 1;
  endtask

  task automatic sweep_port_reset(int step);
    logic [31:0] data;
    bit completed;
    bit done_before;
    int count_before;
    real offset;
    count_before = pending;
    offset = real'(step) * 20.0 + real'(random_range(1, 18));
    fork
      reg_access(1'b1, ADDR_SCROLL, 32'd1, data, completed);
      begin
        wait (reg_req === 1'b1);
        #(offset);
        done_before = reg_ack || reg_ack_time < $realtime;
        reg_rst_n = 1'b0;
        #(REG_RESET_NS);
        reg_rst_n = 1'b1;
      end
    join
    reg_read(ADDR_SCROLL, data);
    if (data[3:0] != count_before && data[3:0] != count_before + 1)
      fail($sformatf("SCROLL write with reg_rst_n %0.1f ns into the transfer: pending %0d, was %0d", offset, data[3:0], count_before));
    if (done_before && data[3:0] != count_before + 1)
      fail($sformatf("acknowledged SCROLL write lost to reg_rst_n %0.1f ns into the transfer", offset));
    pending = int'(data[3:0]);
  endtask

  task automatic test_reset_sweep();
    logic [31:0] data;
    bit completed;
    start_watchdog(400.0);
    ready_percent = 100;
    power_on();
    for (int step = 0; step < 36; step++)
      sweep_core_reset(step, step % 3);
    wait_ready();
    for (int step = 0; step < 14; step++)
      sweep_port_reset(step);
    for (int step = 0; step < 4; step++) begin
      fork
        reg_access(1'b1, ADDR_SCROLL, 32'd1, data, completed);
        begin
          wait (reg_req === 1'b1);
          #(real'(step) * 45.0 + real'(random_range(1, 30)));
          reg_rst_n = 1'b0;
          fork
            begin
              #(REG_RESET_NS);
              reg_rst_n = 1'b1;
            end
            core_reset(0.0);
          join
        end
      join
      reg_expect(ADDR_SCROLL, 32'd0, 32'hF, "SCROLL after both resets");
    end
    wait_ready();
    expect_reset_registers("after the sweeps");
    start_traffic_setup(0);
    stream_chirps(3, SAMPLES_RANDOM, 3000);
    wait_idle("after the sweeps");
  endtask

  initial begin
    errors = 0;
    words_checked = 0;
    lanes = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;
    cycle = 0;
    core_release_cycle = 0;
    reg_busy = 0;
    traffic_abort = 0;
    hold_release = 0;
    ready_percent = 100;
    output_held = 0;
    column_word = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.474;
    reg_phase_ns = 1.0 + real'((seed * 7919 + 13) % 3700) / 100.0;
    core_reset_ns = (24.0 * period_ns > 200.0) ? 24.0 * period_ns : 200.0;
    random_seed(seed);
    chirp_tag = 16'(random32());
    reset();
    $display("run %s seed %0d clk %0.3f ns reg_clk phase %0.2f ns", test_name, seed, period_ns, reg_phase_ns);
    case (test_name)
      "workload": test_workload();
      "pitch": test_pitch();
      "scroll": test_scroll();
      "registers": test_registers();
      "malformed": test_malformed();
      "stall": test_stall();
      "bist": test_bist();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
