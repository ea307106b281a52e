package bpa_tb_model;

  localparam int COLUMNS = 64;
  localparam int ROWS = 128;
  localparam int BINS = 512;
  localparam int PENDING_MAX = 15;

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_SCROLL = 8'h05;
  localparam logic [7:0] ADDR_BASE = 8'h06;
  localparam logic [7:0] ADDR_LEAD = 8'h07;
  localparam logic [7:0] ADDR_CHIRPS = 8'h08;
  localparam logic [7:0] ADDR_LAST_TAG = 8'h09;
  localparam logic [7:0] ADDR_RETIRES = 8'h0A;
  localparam logic [7:0] ADDR_R0 = 8'h10;
  localparam logic [7:0] ADDR_Y0 = 8'h11;
  localparam logic [7:0] ADDR_PITCH = 8'h12;
  localparam logic [7:0] ADDR_DCOL = 8'h13;
  localparam logic [7:0] ADDR_WINDOW = 8'h14;
  localparam logic [7:0] ADDR_PHI0 = 8'h15;
  localparam logic [7:0] ADDR_DPHI = 8'h16;
  localparam logic [7:0] ADDR_COMMIT = 8'h17;

  localparam logic [31:0] IRQ_CHIRP_DONE = 32'h1;
  localparam logic [31:0] IRQ_DROP = 32'h2;
  localparam logic [31:0] IRQ_RETIRED = 32'h4;
  localparam logic [31:0] IRQ_SCROLL_LOST = 32'h8;

  typedef struct packed {
    logic [11:0] r0;
    logic [11:0] y0;
    logic [1:0] pitch;
    logic [11:0] dcol;
    logic [31:0] window;
    logic [15:0] phi0;
    logic [15:0] dphi;
  } geometry_t;

  localparam geometry_t GEOMETRY_RESET = '{
    r0: 12'd64, y0: 12'd0, pitch: 2'd0, dcol: 12'h100,
    window: 32'h0080_0000, phi0: 16'd0, dphi: 16'd0};

  typedef struct packed {
    logic last;
    logic [31:0] data;
    logic [15:0] column;
  } word_t;

  // pseudo-random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
    repeat (4) void'(random32());
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // arithmetic
  function automatic longint unsigned isqrt(longint unsigned value);
    longint unsigned root;
    longint unsigned bit_weight;
    root = 0;
    bit_weight = 64'd1 << 62;
    while (bit_weight > value)
      bit_weight = bit_weight >> 2;
    while (bit_weight != 0) begin
      if (value >= root + bit_weight) begin
        value = value - (root + bit_weight);
        root = (root >> 1) + bit_weight;
      end else begin
        root = root >> 1;
      end
      bit_weight = bit_weight >> 2;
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

  int sin_table[257];
  bit sin_table_ready = 0;

  function automatic void build_sin_table();
    real angle;
    for (int m = 0; m <= 256; m++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(m) / 1024.0;
      sin_table[m] = int'($floor(32767.0 * $sin(angle) + 0.5));
    end
    sin_table_ready = 1;
  endfunction

  function automatic logic [31:0] rotate(logic [31:0] sample, logic [15:0] theta);
    int k;
    int quadrant;
    int m;
    longint s;
    longint c;
    longint i_in;
    longint q_in;
    int i_rot;
    int q_rot;
    if (!sin_table_ready)
      build_sin_table();
    k = int'(theta >> 6);
    quadrant = k >> 8;
    m = k % 256;
    case (quadrant)
      0: begin s = sin_table[m]; c = sin_table[256 - m]; end
      1: begin s = sin_table[256 - m]; c = -sin_table[m]; end
      2: begin s = -sin_table[m]; c = -sin_table[256 - m]; end
      default: begin s = -sin_table[256 - m]; c = sin_table[m]; end
    endcase
    i_in = longint'($signed(sample[15:0]));
    q_in = longint'($signed(sample[31:16]));
    i_rot = sat16((i_in * c - q_in * s + 16384) >>> 15);
    q_rot = sat16((i_in * s + q_in * c + 16384) >>> 15);
    return {q_rot[15:0], i_rot[15:0]};
  endfunction

  function automatic logic [15:0] magnitude(int i_sum, int q_sum);
    longint unsigned power;
    power = longint'(i_sum) * longint'(i_sum) + longint'(q_sum) * longint'(q_sum);
    return 16'(isqrt(power));
  endfunction

  // row of bin b in a column, or -1
  function automatic int pixel_row(geometry_t g, logic [15:0] column, logic [23:0] position, int b);
    logic [23:0] offset_bits;
    longint dcol;
    longint x;
    longint ax;
    longint r16;
    longint q;
    longint num;
    longint row;
    int p;
    offset_bits = {column, 8'h00} - position;
    dcol = longint'($signed(offset_bits));
    if (dcol < -32768 || dcol > 32767)
      return -1;
    x = (dcol * longint'(g.dcol) + 2048) >>> 12;
    ax = (x < 0) ? -x : x;
    r16 = 16 * (longint'(g.r0) + b);
    if (r16 < ax)
      return -1;
    q = longint'(isqrt(longint'(r16 * r16 - ax * ax)));
    num = q - 16 * longint'(g.y0);
    p = (g.pitch == 2'd3) ? 2 : int'(g.pitch);
    row = (num + (longint'(8) << p)) >>> (4 + p);
    if (row < 0 || row > 127)
      return -1;
    return int'(row);
  endfunction

  function automatic int effective_count(geometry_t g);
    int ns;
    int b0;
    b0 = int'(g.window[8:0]);
    ns = int'(g.window[25:16]) & ~3;
    return (ns < BINS - b0) ? ns : BINS - b0;
  endfunction

  // block state
  int pixel_i[COLUMNS][ROWS];
  int pixel_q[COLUMNS][ROWS];
  geometry_t written;
  geometry_t active;
  logic [1:0] ctrl;
  logic [3:0] irq_enable;
  logic [3:0] irq_status;
  logic [15:0] lead;
  logic [15:0] base;
  int pending;
  logic [15:0] chirps;
  logic [15:0] drops;
  logic [15:0] last_tag;
  logic [15:0] retires;
  int valid_updates;
  word_t expected[$];
  logic [31:0] samples[BINS];

  function automatic void reset();
    for (int s = 0; s < COLUMNS; s++) begin
      for (int r = 0; r < ROWS; r++) begin
        pixel_i[s][r] = 0;
        pixel_q[s][r] = 0;
      end
    end
    written = GEOMETRY_RESET;
    active = GEOMETRY_RESET;
    ctrl = 0;
    irq_enable = 0;
    irq_status = 0;
    lead = 16'd32;
    base = 0;
    pending = 0;
    chirps = 0;
    drops = 0;
    last_tag = 0;
    retires = 0;
    valid_updates = 0;
    expected.delete();
  endfunction

  function automatic void request_scroll();
    if (pending == PENDING_MAX)
      irq_status[3] = 1'b1;
    else
      pending++;
  endfunction

  function automatic void write_register(logic [7:0] address, logic [31:0] data);
    case (address)
      ADDR_CTRL: ctrl = data[1:0];
      ADDR_IRQ_STATUS: irq_status = irq_status & ~data[3:0];
      ADDR_IRQ_ENABLE: irq_enable = data[3:0];
      ADDR_SCROLL: request_scroll();
      ADDR_LEAD: lead = data[15:0];
      ADDR_R0: written.r0 = data[11:0];
      ADDR_Y0: written.y0 = data[11:0];
      ADDR_PITCH: written.pitch = data[1:0];
      ADDR_DCOL: written.dcol = data[11:0];
      ADDR_WINDOW: written.window = data & 32'h03FF_01FF;
      ADDR_PHI0: written.phi0 = data[15:0];
      ADDR_DPHI: written.dphi = data[15:0];
      ADDR_COMMIT: active = written;
      default: ;
    endcase
  endfunction

  // expected read value of a register while the block is idle
  function automatic logic [31:0] read_register(logic [7:0] address, int lanes);
    case (address)
      ADDR_ID: return 32'h4250_4100 + 32'(lanes);
      ADDR_CTRL: return {30'd0, ctrl};
      ADDR_IRQ_STATUS: return {28'd0, irq_status};
      ADDR_IRQ_ENABLE: return {28'd0, irq_enable};
      ADDR_SCROLL: return 32'(pending);
      ADDR_BASE: return {16'd0, base};
      ADDR_LEAD: return {16'd0, lead};
      ADDR_CHIRPS: return {drops, chirps};
      ADDR_LAST_TAG: return {16'd0, last_tag};
      ADDR_RETIRES: return {16'd0, retires};
      ADDR_R0: return {20'd0, written.r0};
      ADDR_Y0: return {20'd0, written.y0};
      ADDR_PITCH: return {30'd0, written.pitch};
      ADDR_DCOL: return {20'd0, written.dcol};
      ADDR_WINDOW: return written.window;
      ADDR_PHI0: return {16'd0, written.phi0};
      ADDR_DPHI: return {16'd0, written.dphi};
      default: return 32'd0;
    endcase
  endfunction

  // automatic scroll test of an accepted header
  function automatic bit header_scrolls(logic [23:0] position);
    logic [15:0] difference;
    difference = position[23:8] - (base + 16'(pending) + lead);
    return ctrl[1] && !difference[15];
  endfunction

  function automatic void accept_header(logic [23:0] position);
    if (header_scrolls(position))
      request_scroll();
  endfunction

  function automatic void drop_packet();
    drops++;
    irq_status[1] = 1'b1;
  endfunction

  function automatic void retire_slot(int slot, logic [15:0] column);
    logic [15:0] low;
    logic [15:0] high;
    word_t word;
    for (int i = 0; i < ROWS / 2; i++) begin
      low = magnitude(pixel_i[slot][2 * i], pixel_q[slot][2 * i]);
      high = magnitude(pixel_i[slot][2 * i + 1], pixel_q[slot][2 * i + 1]);
      word.last = (i == ROWS / 2 - 1);
      word.data = {high, low};
      word.column = column;
      expected.push_back(word);
    end
    for (int r = 0; r < ROWS; r++) begin
      pixel_i[slot][r] = 0;
      pixel_q[slot][r] = 0;
    end
    retires++;
    irq_status[2] = 1'b1;
  endfunction

  // one chirp from start to completion
  function automatic void run_chirp(logic [23:0] position, logic [15:0] tag);
    int leaving;
    int ne;
    int b0;
    int row;
    logic [15:0] column;
    logic [15:0] theta;
    logic [31:0] rotated[BINS];
    leaving = -1;
    if (pending > 0) begin
      leaving = int'(base) % COLUMNS;
      retire_slot(leaving, base);
      base++;
      pending--;
    end

    b0 = int'(active.window[8:0]);
    ne = effective_count(active);
    for (int b = b0; b < b0 + ne; b++) begin
      theta = active.phi0 + 16'(b) * active.dphi;
      rotated[b] = rotate(samples[b], theta);
    end

    for (int s = 0; s < COLUMNS; s++) begin
      if (s == leaving)
        continue;
      column = base + ((16'(s) - base) & 16'd63);
      for (int b = b0; b < b0 + ne; b++) begin
        row = pixel_row(active, column, position, b);
        if (row >= 0) begin
          pixel_i[s][row] = sat16(longint'(pixel_i[s][row]) + longint'($signed(rotated[b][15:0])));
          pixel_q[s][row] = sat16(longint'(pixel_q[s][row]) + longint'($signed(rotated[b][31:16])));
          valid_updates++;
        end
      end
    end

    chirps++;
    last_tag = tag;
    irq_status[0] = 1'b1;
  endfunction

endpackage
