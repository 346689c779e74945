package gemm_pkg;

  // array size
  localparam int ROWS_PER_TILE = 4;
  localparam int COLS_PER_TILE = 8;
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLS = 4;
  localparam int ROWS = TILE_ROWS * ROWS_PER_TILE;
  localparam int COLS = TILE_COLS * COLS_PER_TILE;
  localparam int PAIRS = COLS / 2;
  localparam int PAIRS_PER_TILE = COLS_PER_TILE / 2;

  // operand and result widths
  localparam int DATA_BITS = 8;
  localparam int ACC_BITS = 32;
  localparam int TAG_BITS = 3;
  localparam int TAG_VALID = 0;
  localparam int TAG_FIRST = 1;
  localparam int TAG_LAST = 2;
  localparam int VALUE_BITS = 16;

  // scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 3;
  localparam int SCAN_CHAINS = TILE_COLS * TILE_CHAINS + TOP_CLK_CHAINS + 1;

  // memories
  localparam int BUFFER_SRAMS = 4;
  localparam int BUFFER_WORDS = 256;
  localparam int BUFFER_WORD_BITS = 128;
  localparam int AFFINE_WORDS = 64;
  localparam int AFFINE_WORD_BITS = 256;
  localparam int MAX_WIDTH = 512;

endpackage
