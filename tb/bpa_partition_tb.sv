module bpa_partition_tb;
  import bpa_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CLEAR_CYCLES = 512;
  localparam int RESET_CYCLES = 24;
  localparam int BIST_BOUND = 12000;
  localparam int DRAIN_BOUND = 40000;
  localparam int RETIRE_BOUND = 4000;
  localparam int BANK_CHIRPS = 8;
  localparam int BANK_ROUNDS = 10;

  // run options
  string test_name;
  int unsigned seed;
  real period_ns;

  // ports
  logic                  clk;
  logic                  rst_n;
  logic                  bc_valid;
  wire                   bc_ready;
  logic                  bc_first;
  logic                  bc_last;
  logic [LANES-1:0]      bc_mask;
  logic [BIN_W-1:0]      bc_bin;
  logic [32*LANES-1:0]   bc_sample;
  logic [POSITION_W-1:0] bc_position;
  logic [COORD_W-1:0]    cfg_r0;
  logic [COORD_W-1:0]    cfg_y0;
  logic [1:0]            cfg_pitch;
  logic [COORD_W-1:0]    cfg_dcol;
  logic [1:0]            cfg_partition;
  logic [COLUMN_W-1:0]   slot_base;
  logic [SLOTS-1:0]      slot_active;
  logic                  retire_req;
  logic [3:0]            retire_slot;
  wire                   retire_done;
  wire                   chirp_done;
  wire                   ret_valid;
  logic                  ret_ready;
  wire                   ret_last;
  wire [DATA_W-1:0]      ret_data;
  logic                  scan_en;
  logic [1:0]            scan_in;
  wire [1:0]             scan_out;
  logic                  bist_mode;
  wire                   bist_done;
  wire                   bist_fail;

  bpa_partition dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bc_valid     (bc_valid),
    .bc_ready     (bc_ready),
    .bc_first     (bc_first),
    .bc_last      (bc_last),
    .bc_mask      (bc_mask),
    .bc_bin       (bc_bin),
    .bc_sample    (bc_sample),
    .bc_position  (bc_position),
    .cfg_r0       (cfg_r0),
    .cfg_y0       (cfg_y0),
    .cfg_pitch    (cfg_pitch),
    .cfg_dcol     (cfg_dcol),
    .cfg_partition(cfg_partition),
    .slot_base    (slot_base),
    .slot_active  (slot_active),
    .retire_req   (retire_req),
    .retire_slot  (retire_slot),
    .retire_done  (retire_done),
    .chirp_done   (chirp_done),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_last     (ret_last),
    .ret_data     (ret_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .bist_mode    (bist_mode),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // errors and end of run
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // pseudo-random numbers
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // clock and cycle count
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.474;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // reference model
  typedef struct {
    logic [COORD_W-1:0]    r0;
    logic [COORD_W-1:0]    y0;
    logic [1:0]            pitch;
    logic [COORD_W-1:0]    dcol;
    logic [COLUMN_W-1:0]   base;
    logic [SLOTS-1:0]      active;
    logic [POSITION_W-1:0] position;
  } chirp_t;

  typedef struct {
    logic                  first;
    logic                  last;
    logic [LANES-1:0]      mask;
    logic [BIN_W-1:0]      bin;
    logic [32*LANES-1:0]   sample;
    int                    pause;
    chirp_t                chirp;
  } group_t;

  int pixel_i[SLOTS][ROWS];
  int pixel_q[SLOTS][ROWS];
  int partition_index;
  longint updates_total = 0;

  function automatic void clear_model();
    for (int j = 0; j < SLOTS; j++) begin
      for (int r = 0; r < ROWS; r++) begin
        pixel_i[j][r] = 0;
        pixel_q[j][r] = 0;
      end
    end
  endfunction

  function automatic longint unsigned isqrt(longint unsigned value);
    longint unsigned root;
    longint unsigned weight;
    root = 0;
    weight = 64'd1 << 62;
    while (weight > value)
      weight = weight >> 2;
    while (weight != 0) begin
      if (value >= root + weight) begin
        value = value - (root + weight);
        root = (root >> 1) + weight;
      end else begin
        root = root >> 1;
      end
      weight = weight >> 2;
    end
    return root;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic logic [COLUMN_W-1:0] slot_column(chirp_t c, int j);
    logic [COLUMN_W-1:0] ring;
    ring = COLUMN_W'(4 * j + partition_index);
    return c.base + ((ring - c.base) & 16'd63);
  endfunction

  // row of bin b in a column, or -1
  function automatic int pixel_row(chirp_t c, logic [COLUMN_W-1:0] column, int b);
    logic [23:0] offset_bits;
    longint offset;
    longint x;
    longint ax;
    longint r16;
    longint q;
    longint num;
    longint row;
    int p;
    offset_bits = {column, 8'h00} - c.position;
    offset = longint'($signed(offset_bits));
    if (offset < -32768 || offset > 32767)
      return -1;
    x = (offset * longint'(c.dcol) + 2048) >>> 12;
    ax = (x < 0) ? -x : x;
    r16 = 16 * (longint'(c.r0) + b);
    if (r16 < ax)
      return -1;
    q = longint'(isqrt(longint'(r16 * r16 - ax * ax)));
    num = q - 16 * longint'(c.y0);
    p = (c.pitch == 2'd3) ? 2 : int'(c.pitch);
    row = (num + (longint'(8) << p)) >>> (4 + p);
    if (row < 0 || row > ROWS - 1)
      return -1;
    return int'(row);
  endfunction

  // groups in send order, updates applied in sample order
  function automatic void apply_chirp(ref group_t groups[$]);
    chirp_t c;
    int row;
    logic [COLUMN_W-1:0] column;
    logic [31:0] sample;
    c = groups[0].chirp;
    for (int j = 0; j < SLOTS; j++) begin
      if (!c.active[j])
        continue;
      column = slot_column(c, j);
      foreach (groups[g]) begin
        for (int k = 0; k < LANES; k++) begin
          if (!groups[g].mask[k])
            continue;
          row = pixel_row(c, column, int'(groups[g].bin) + k);
          if (row < 0)
            continue;
          sample = groups[g].sample[32 * k +: 32];
          pixel_i[j][row] = sat16(longint'(pixel_i[j][row]) + longint'($signed(sample[15:0])));
          pixel_q[j][row] = sat16(longint'(pixel_q[j][row]) + longint'($signed(sample[31:16])));
          updates_total++;
        end
      end
    end
  endfunction

  // broadcast sender
  // the top registers bc_ready and keeps four cycles between groups. cfg_*
  // and slot_* carry noise except with a first group, which is all that
  // the partition may rely on.
  group_t send_queue[$];
  bit ready_q;
  int gap;
  int chirps_ended = 0;
  int chirps_done = 0;

  function automatic void drive_noise();
    cfg_r0 <= COORD_W'(random32());
    cfg_y0 <= COORD_W'(random32());
    cfg_pitch <= 2'(random32());
    cfg_dcol <= COORD_W'(random32());
    slot_base <= COLUMN_W'(random32());
    slot_active <= SLOTS'(random32());
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      ready_q = 1'b0;
      gap = 0;
    end else begin
      if (ready_q && gap == 0 && send_queue.size() != 0) begin
        group_t g;
        g = send_queue.pop_front();
        bc_valid <= 1'b1;
        bc_first <= g.first;
        bc_last <= g.last;
        bc_mask <= g.mask;
        bc_bin <= g.bin;
        bc_sample <= g.sample;
        bc_position <= g.chirp.position;
        if (g.first) begin
          cfg_r0 <= g.chirp.r0;
          cfg_y0 <= g.chirp.y0;
          cfg_pitch <= g.chirp.pitch;
          cfg_dcol <= g.chirp.dcol;
          slot_base <= g.chirp.base;
          slot_active <= g.chirp.active;
        end else begin
          drive_noise();
        end
        if (g.last)
          chirps_ended++;
        gap = 3 + g.pause;
      end else begin
        bc_valid <= 1'b0;
        bc_first <= 1'(random32());
        bc_last <= 1'(random32());
        bc_mask <= LANES'(random32());
        bc_bin <= BIN_W'(random32());
        bc_position <= POSITION_W'(random32());
        drive_noise();
        if (gap != 0)
          gap = gap - 1;
      end
      ready_q = bc_ready;
    end
  end

  // port monitors
  bit retire_open = 1'b0;
  int retire_done_count = 0;

  // cycles of every chirp_done and bc_ready change while a timeline is kept
  bit timeline_on = 1'b0;
  longint timeline_start;
  longint timeline[$];
  logic ready_seen;

  always @(posedge clk) begin
    if (timeline_on && rst_n) begin
      if (chirp_done)
        timeline.push_back(2 * (cycle - timeline_start));
      if (bc_ready !== ready_seen)
        timeline.push_back(2 * (cycle - timeline_start) + 1);
    end
    ready_seen = bc_ready;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (bc_ready || ret_valid || chirp_done || retire_done || bist_done || bist_fail)
        fail("an output is high while rst_n is asserted");
    end else begin
      if (chirp_done) begin
        chirps_done++;
        if (chirps_done > chirps_ended)
          fail($sformatf("chirp_done number %0d before the last group of that chirp was sent", chirps_done));
      end
      if (ret_valid && !retire_open)
        fail("ret_valid with no retire in progress");
      if (retire_done) begin
        retire_done_count++;
        if (!retire_open)
          fail("retire_done with no retire in progress");
      end
      if (!bist_mode && (bist_done || bist_fail))
        fail($sformatf("bist_done %b bist_fail %b outside mbist mode", bist_done, bist_fail));
    end
  end

  // reset, released just after a clock edge as the top's synchronizer does.
  // the tasks below drive and sample on the falling edge, so that a thread
  // forked on a rising edge never races it.
  task automatic release_reset();
    @(posedge clk);
    #(period_ns * 0.05);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  int retire_busy = 0;
  int excluded_slot = -1;
  int chirps_generated = 0;

  task automatic apply_reset(bit mode, int length);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    send_queue.delete();
    retire_req = 1'b0;
    ret_ready = 1'b0;
    retire_open = 1'b0;
    retire_busy = 0;
    excluded_slot = -1;
    chirps_generated = 0;
    chirps_ended = 0;
    chirps_done = 0;
    clear_model();
    repeat (2) @(negedge clk);
    bist_mode = mode;
    repeat (length) @(negedge clk);
    release_reset();
  endtask

  // the start-up clear holds bc_ready low for its 512 cycles
  task automatic wait_clear();
    longint start;
    start = cycle;
    while (!bc_ready && cycle - start < CLEAR_CYCLES + 64)
      @(negedge clk);
    if (!bc_ready)
      fail("bc_ready not high after the start-up clear");
    else if (cycle - start < CLEAR_CYCLES)
      fail($sformatf("bc_ready high %0d cycles after reset, before the clear is done", cycle - start));
  endtask

  task automatic reset_and_clear();
    apply_reset(1'b0, RESET_CYCLES + random_range(0, 8));
    wait_clear();
  endtask

  // retire of one slot, checked pixel by pixel against the model
  task automatic retire(int slot, int after_chirps);
    longint start;
    int row;
    int done_before;
    logic [31:0] expected;
    start = cycle;
    while (chirps_done < after_chirps && cycle - start < DRAIN_BOUND)
      @(negedge clk);
    if (chirps_done < after_chirps) begin
      fail($sformatf("retire of slot %0d: %0d of %0d chirps done", slot, chirps_done, after_chirps));
      return;
    end

    retire_open = 1'b1;
    done_before = retire_done_count;
    retire_req = 1'b1;
    retire_slot = 4'(slot);
    ret_ready = 1'b1;
    @(negedge clk);
    retire_req = 1'b0;
    retire_slot = 4'(random32());

    row = 0;
    start = cycle;
    while (row < ROWS && cycle - start < RETIRE_BOUND) begin
      @(negedge clk);
      if (ret_valid) begin
        expected = {16'(pixel_q[slot][row]), 16'(pixel_i[slot][row])};
        if (ret_data !== expected)
          fail($sformatf("slot %0d row %0d: ret_data %h, expected %h", slot, row, ret_data, expected));
        if (ret_last !== (row == ROWS - 1))
          fail($sformatf("slot %0d row %0d: ret_last %b", slot, row, ret_last));
        if (retire_done && row != ROWS - 1)
          fail($sformatf("slot %0d: retire_done at row %0d", slot, row));
        row++;
      end
    end
    if (row < ROWS)
      fail($sformatf("retire of slot %0d: %0d of %0d pixels", slot, row, ROWS));

    // retire_done comes with or after the last pixel, once
    start = cycle;
    while (retire_done_count == done_before && cycle - start < 16)
      @(negedge clk);
    repeat (2) @(negedge clk);
    if (retire_done_count != done_before + 1)
      fail($sformatf("retire of slot %0d: %0d retire_done pulses", slot, retire_done_count - done_before));
    retire_open = 1'b0;
    ret_ready = 1'b0;

    for (int r = 0; r < ROWS; r++) begin
      pixel_i[slot][r] = 0;
      pixel_q[slot][r] = 0;
    end
  endtask

  // chirp generation
  typedef enum {NOMINAL, STEEP, PITCHED, SHORT} shape_t;

  logic [COLUMN_W-1:0] ring_base;

  function automatic chirp_t make_geometry(shape_t shape);
    chirp_t c;
    int centre;
    c.base = ring_base;
    centre = random_range(8, 56);
    if (chance(5))
      centre = random_range(200, 400);
    c.position = POSITION_W'((int'(ring_base) + centre) * 256 + random_range(0, 255));
    c.active = SLOTS'(random32()) | SLOTS'(random32());
    if (chance(40))
      c.active = '1;
    case (shape)
      NOMINAL: begin
        c.pitch = 2'd0;
        c.dcol = COORD_W'(random_range(64, 768));
        c.r0 = COORD_W'(random_range(40, 160));
        c.y0 = COORD_W'(random_range(0, int'(c.r0)));
      end
      STEEP: begin
        c.pitch = 2'd0;
        c.dcol = COORD_W'(random_range(768, 1536));
        c.r0 = COORD_W'(random_range(0, 60));
        c.y0 = '0;
      end
      PITCHED: begin
        c.pitch = 2'(random_range(1, 3));
        c.dcol = COORD_W'(random_range(128, 1024));
        c.r0 = COORD_W'(random_range(20, 200));
        c.y0 = COORD_W'(random_range(0, 40));
      end
      default: begin
        c.pitch = 2'(random32());
        c.dcol = COORD_W'(random_range(128, 4095));
        c.r0 = COORD_W'(random_range(100, 400));
        c.y0 = COORD_W'(int'(c.r0) - random_range(20, 90));
      end
    endcase
    return c;
  endfunction

  // valid lanes stay contiguous, because sample order at a pixel rests on
  // runs of consecutive bins
  function automatic logic [LANES-1:0] thin_mask(logic [LANES-1:0] mask);
    int low;
    int high;
    logic [LANES-1:0] kept;
    low = random_range(0, LANES - 1);
    high = random_range(low, LANES - 1);
    kept = '0;
    for (int k = low; k <= high; k++)
      kept[k] = 1'b1;
    return mask & kept;
  endfunction

  function automatic logic [31:0] make_sample(int loud);
    logic [15:0] i_part;
    logic [15:0] q_part;
    if (chance(loud)) begin
      i_part = chance(50) ? 16'(random_range(20000, 32767)) : 16'(-random_range(20000, 32768));
      q_part = chance(50) ? 16'(random_range(20000, 32767)) : 16'(-random_range(20000, 32768));
    end else begin
      i_part = 16'(random_range(-3000, 3000));
      q_part = 16'(random_range(-3000, 3000));
    end
    return {q_part, i_part};
  endfunction

  task automatic send_groups(ref group_t groups[$]);
    longint start;
    start = cycle;
    while (send_queue.size() > 6 && cycle - start < DRAIN_BOUND)
      @(negedge clk);
    if (send_queue.size() > 6)
      fail($sformatf("bc_ready low for %0d cycles", DRAIN_BOUND));
    foreach (groups[n])
      send_queue.push_back(groups[n]);
  endtask

  // builds a chirp, applies it to the model and queues its groups
  task automatic queue_chirp(shape_t shape, int loud, int thin);
    chirp_t c;
    group_t groups[$];
    group_t g;
    int b0;
    int count;
    int group_count;

    c = make_geometry(shape);
    if (excluded_slot >= 0)
      c.active[excluded_slot] = 1'b0;

    b0 = random_range(0, 200);
    if (shape == SHORT)
      count = random_range(0, 6);
    else if (shape == STEEP)
      count = 4 * random_range(6, 24);
    else
      count = 4 * random_range(3, 16);
    if (chance(4))
      count = 0;
    if (count > 512 - b0)
      count = 512 - b0;
    group_count = (count == 0) ? 1 : (count + LANES - 1) / LANES;

    for (int n = 0; n < group_count; n++) begin
      g.first = (n == 0);
      g.last = (n == group_count - 1);
      g.bin = BIN_W'(b0 + LANES * n);
      g.mask = '0;
      for (int k = 0; k < LANES; k++) begin
        g.mask[k] = (LANES * n + k < count);
        g.sample[32 * k +: 32] = make_sample(loud);
      end
      if (chance(thin))
        g.mask = thin_mask(g.mask);
      g.pause = 0;
      g.chirp = c;
      groups.push_back(g);
    end

    apply_chirp(groups);
    send_groups(groups);
    chirps_generated++;

    if (chance(60))
      ring_base = ring_base + COLUMN_W'(random_range(1, 3));
  endtask

  task automatic wait_chirps();
    longint start;
    start = cycle;
    while (chirps_done < chirps_generated && cycle - start < DRAIN_BOUND)
      @(negedge clk);
    if (chirps_done != chirps_generated)
      fail($sformatf("%0d of %0d chirps done", chirps_done, chirps_generated));
  endtask

  // chirps with a retire now and then, the retiring slot left out of every
  // chirp from the one that starts it until its last pixel
  task automatic traffic(int chirps, shape_t shape, int loud, int thin, int retire_percent);
    for (int n = 0; n < chirps; n++) begin
      if (retire_busy == 0 && chance(retire_percent)) begin
        int slot;
        int after;
        slot = random_range(0, SLOTS - 1);
        after = chirps_generated;
        retire_busy = 1;
        excluded_slot = slot;
        fork
          begin
            retire(slot, after);
            excluded_slot = -1;
            retire_busy = 0;
          end
        join_none
      end
      queue_chirp(shape, loud, thin);
    end
  endtask

  task automatic drain_and_retire_all();
    longint start;
    start = cycle;
    while (retire_busy != 0 && cycle - start < DRAIN_BOUND)
      @(negedge clk);
    wait_chirps();
    for (int j = 0; j < SLOTS; j++)
      retire(j, chirps_generated);
  endtask

  // tests
  task automatic test_traffic();
    traffic(30, NOMINAL, 10, 0, 30);
    traffic(120, STEEP, 20, 0, 30);
    traffic(30, NOMINAL, 50, 20, 30);
    drain_and_retire_all();
  endtask

  task automatic test_pitch();
    traffic(150, PITCHED, 60, 10, 30);
    traffic(30, STEEP, 60, 10, 30);
    drain_and_retire_all();
  endtask

  task automatic test_burst();
    traffic(400, SHORT, 40, 30, 10);
    traffic(5, NOMINAL, 40, 0, 0);
    traffic(400, SHORT, 40, 30, 10);
    drain_and_retire_all();
  endtask

  // bank symmetry
  // moving every row by one to three, with y0 lowered to match, moves each
  // update to another bank and keeps every tag and conflict, so bc_ready and
  // chirp_done must follow the same cycles. the whole timeline is compared,
  // because another grant order in one bank often leaves the end unchanged.
  // slots whose rows would cross row 0 or row 127 are left out.
  function automatic logic [SLOTS-1:0] shift_safe(chirp_t c, int b0, int count, int shift);
    chirp_t moved;
    logic [SLOTS-1:0] safe;
    logic [COLUMN_W-1:0] column;
    int row;
    int moved_row;
    moved = c;
    moved.y0 = c.y0 - COORD_W'(shift << c.pitch);
    safe = c.active;
    for (int j = 0; j < SLOTS; j++) begin
      column = slot_column(c, j);
      for (int b = b0; b < b0 + count; b++) begin
        row = pixel_row(c, column, b);
        moved_row = pixel_row(moved, column, b);
        if (row < 0 ? moved_row >= 0 : moved_row != row + shift)
          safe[j] = 1'b0;
      end
    end
    return safe;
  endfunction

  task automatic test_banks();
    chirp_t c;
    group_t stored[$];
    group_t groups[$];
    group_t g;
    int first_group[BANK_CHIRPS + 1];
    int b0;
    int count;
    int group_count;
    longint length;
    longint unmoved[$];
    bit differ;

    for (int round = 0; round < BANK_ROUNDS; round++) begin
      stored.delete();
      for (int n = 0; n < BANK_CHIRPS; n++) begin
        c = make_geometry(STEEP);
        c.pitch = 2'(random_range(0, 2));
        c.y0 = COORD_W'(3 << c.pitch);
        c.active = '1;
        b0 = random_range(0, 40);
        count = 4 * random_range(16, 24);
        c.active = shift_safe(c, b0, count, 3);
        group_count = (count + LANES - 1) / LANES;
        ring_base = ring_base + COLUMN_W'(random_range(1, 3));
        first_group[n] = stored.size();
        for (int m = 0; m < group_count; m++) begin
          g.first = (m == 0);
          g.last = (m == group_count - 1);
          g.bin = BIN_W'(b0 + LANES * m);
          for (int k = 0; k < LANES; k++) begin
            g.mask[k] = (LANES * m + k < count);
            g.sample[32 * k +: 32] = make_sample(50);
          end
          // idle gaps let the banks fall quiet between bursts
          g.pause = chance(25) ? random_range(1, 40) : 0;
          g.chirp = c;
          stored.push_back(g);
        end
      end
      first_group[BANK_CHIRPS] = stored.size();

      for (int shift = 0; shift < 4; shift++) begin
        reset_and_clear();
        timeline.delete();
        timeline_start = cycle;
        timeline_on = 1'b1;
        for (int n = 0; n < BANK_CHIRPS; n++) begin
          groups.delete();
          for (int m = first_group[n]; m < first_group[n + 1]; m++) begin
            g = stored[m];
            g.chirp.y0 = COORD_W'((3 - shift) << g.chirp.pitch);
            groups.push_back(g);
          end
          apply_chirp(groups);
          send_groups(groups);
          chirps_generated++;
        end
        wait_chirps();
        timeline_on = 1'b0;
        if (shift == 0) begin
          length = cycle - timeline_start;
          unmoved = timeline;
        end else begin
          differ = (timeline.size() != unmoved.size());
          for (int i = 0; i < unmoved.size() && i < timeline.size() && !differ; i++)
            differ = (timeline[i] != unmoved[i]);
          if (differ)
            fail($sformatf("round %0d, rows moved by %0d: chirp_done and bc_ready follow another timeline, ending at cycle %0d, %0d unmoved",
                           round, shift, cycle - timeline_start, length));
        end
        drain_and_retire_all();
      end
      $display("round %0d: %0d cycles and %0d port events in each of four bank placements", round, length, unmoved.size());
    end
  endtask

  // resets in mid-chirp, mid-retire and mid-BIST
  task automatic cut_traffic(int cut);
    fork
      traffic(20, STEEP, 30, 10, 30);
      repeat (cut) @(negedge clk);
    join_any
    disable fork;
  endtask

  task automatic run_bist(output longint length);
    longint start;
    start = cycle;
    while (!bist_done && cycle - start < BIST_BOUND) begin
      @(negedge clk);
      if (bc_ready)
        fail("bc_ready high in mbist mode");
    end
    length = cycle - start;
    if (!bist_done)
      fail($sformatf("bist_done not high within %0d cycles", BIST_BOUND));
    if (bist_fail !== 1'b0)
      fail("bist_fail high");
  endtask

  task automatic test_reset();
    longint length;
    longint rerun;
    int cut;

    // mid-chirp
    cut_traffic(random_range(300, 2500));
    reset_and_clear();
    traffic(4, NOMINAL, 30, 0, 0);
    drain_and_retire_all();

    // mid-retire
    traffic(3, STEEP, 30, 0, 0);
    wait_chirps();
    fork
      retire(random_range(0, SLOTS - 1), chirps_generated);
      repeat (random_range(20, 120)) @(negedge clk);
    join_any
    disable fork;
    reset_and_clear();
    traffic(4, STEEP, 30, 0, 50);
    drain_and_retire_all();

    // mid-BIST, then a whole BIST of the same length as an undisturbed one
    apply_reset(1'b1, RESET_CYCLES);
    run_bist(length);
    apply_reset(1'b1, RESET_CYCLES);
    cut = random_range(100, int'(length) - 100);
    repeat (cut) @(negedge clk);
    if (bist_done)
      fail($sformatf("bist_done %0d cycles into a BIST run", cut));
    apply_reset(1'b1, RESET_CYCLES);
    run_bist(rerun);
    if (rerun != length)
      fail($sformatf("BIST after a reset took %0d cycles, %0d before", rerun, length));

    // mid-BIST, then functional traffic for longer than a BIST run
    apply_reset(1'b1, RESET_CYCLES);
    repeat (random_range(100, int'(length) - 100)) @(negedge clk);
    reset_and_clear();
    traffic(8, PITCHED, 40, 0, 30);
    drain_and_retire_all();
    repeat (int'(length)) @(negedge clk);

    // mid-chirp again, from a burst of short chirps
    fork
      traffic(30, SHORT, 40, 30, 20);
      repeat (random_range(100, 600)) @(negedge clk);
    join_any
    disable fork;
    reset_and_clear();
    traffic(10, SHORT, 40, 30, 20);
    drain_and_retire_all();
  endtask

  // watchdog
  initial begin
    #(period_ns * 400000.0);
    fail("watchdog: run still going after 400000 cycles");
    finish_run();
  end

  initial begin
    rst_n = 1'b0;
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
    bc_mask = '0;
    bc_bin = '0;
    bc_sample = '0;
    bc_position = '0;
    cfg_r0 = '0;
    cfg_y0 = '0;
    cfg_pitch = '0;
    cfg_dcol = '0;
    slot_base = '0;
    slot_active = '0;
    retire_req = 1'b0;
    retire_slot = '0;
    ret_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_mode = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    repeat (4) void'(random32());

    partition_index = random_range(0, 3);
    cfg_partition = 2'(partition_index);
    ring_base = COLUMN_W'(random_range(0, 65535));
    clear_model();

    repeat (RESET_CYCLES + 4) @(negedge clk);
    release_reset();
    wait_clear();

    case (test_name)
      "traffic": test_traffic();
      "pitch": test_pitch();
      "burst": test_burst();
      "banks": test_banks();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d updates checked over %0d cycles", updates_total, cycle);
    finish_run();
  end

endmodule
