package sse_pkg;

  // Array shape
  localparam int TEXT_ROWS = 4;
  localparam int IMAGE_ROWS = 4;
  localparam int TILES = 8;
  localparam int UNITS = IMAGE_ROWS * TEXT_ROWS;
  localparam int TEXT_LANES = (TEXT_ROWS + 3) / 4;
  localparam int TEXT_WIDTH = 64 * TEXT_LANES;
  localparam int TEXT_GROUPS = (64 + TEXT_ROWS - 1) / TEXT_ROWS;
  localparam int PASSES = 2 * TEXT_GROUPS;

  // Arithmetic
  localparam int SUM_WIDTH = 48;
  localparam int SUM_FRACTION = 18;

  // Block size
  localparam int MAX_ELEMENTS = 512;
  localparam int MAX_CHUNKS = MAX_ELEMENTS / 8;
  localparam int DIM_WIDTH = 10;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Tile timing, counted at the tile pins
  localparam int TILE_WAKE_CYCLES = 2;
  localparam int TILE_SUM_LATENCY = 9;
  localparam int TILE_DRAIN_LATENCY = 2;

  // Fabric request opcodes
  localparam logic [7:0] OP_CONFIG = 8'h01;
  localparam logic [7:0] OP_START = 8'h02;
  localparam logic [7:0] OP_IMAGE_WRITE = 8'h03;
  localparam logic [7:0] OP_STATUS = 8'h04;

  // Fabric result beat types
  localparam logic [7:0] RESULT_SUMMARY = 8'h81;
  localparam logic [7:0] RESULT_STATUS = 8'h84;

  // Configuration after reset
  localparam logic [9:0] RESET_DIM = 10'd512;
  localparam logic [31:0] RESET_TEMPERATURE = 32'h3f80_0000;
  localparam logic [31:0] RESET_BIAS = 32'h0000_0000;

  // Reset sequencing
  localparam int RESET_HOLD_CYCLES = 16;

  localparam logic [31:0] FP32_NAN = 32'h7fc0_0000;
  localparam logic [15:0] BF16_NAN = 16'h7fc0;

endpackage
