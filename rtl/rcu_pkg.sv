package rcu_pkg;

  // sizing
  localparam int TERMS = 8;
  localparam int GROUPS_PER_PANEL = 128 / TERMS;
  localparam int GROUPS_PER_SCALE = 32 / TERMS;

  // residues and words
  localparam int RES_BITS = 7;
  localparam int STORED_BITS = 8;
  localparam int WORD_TERMS = 8;
  localparam int WORD_BITS = WORD_TERMS * STORED_BITS;
  localparam int ROWS = 32;
  localparam int COLUMNS = 32;
  localparam int TILES = 8;
  localparam int LANES = 4;

  // result port
  localparam int RESULT_WORDS = 8;
  localparam int RESULT_BITS = 48;

  // scan
  localparam int TILE_CHAINS = 6;
  localparam int TOP_CORE_CHAINS = 5;
  localparam int TOP_APB_CHAINS = 1;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CORE_CHAINS + TOP_APB_CHAINS;

endpackage
