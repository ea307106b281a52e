package bpa_pkg;

  // scatter lanes per partition
  localparam int LANES = 3;

  // window and ring
  localparam int COLUMNS = 64;
  localparam int ROWS = 128;
  localparam int PARTITIONS = 4;
  localparam int SLOTS = COLUMNS / PARTITIONS;
  localparam int BANKS = 4;

  // memories
  localparam int ADDR_W = 9;
  localparam int DATA_W = 32;
  localparam int WORDS = 512;

  // register values
  localparam int COORD_W = 12;
  localparam int POSITION_W = 24;
  localparam int COLUMN_W = 16;
  localparam int TAG_W = 16;
  localparam int PHASE_W = 16;
  localparam int BIN_W = 9;
  localparam int COUNT_W = 10;

  // request step numbers, compared with wrap-around
  localparam int STEP_W = 8;

  localparam logic [31:0] ID_VALUE = 32'h4250_4100 + LANES;

endpackage
