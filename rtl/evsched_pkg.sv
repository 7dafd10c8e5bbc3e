package evsched_pkg;

  localparam int MARK_LANES = 12;
  localparam int CONE_W = 11;
  localparam int BLOCK_W = 14;
  localparam int LEVEL_W = 6;
  localparam int PORTS = 8;
  localparam int WALK_BANKS = 8;
  localparam int MAP_BANKS = 4;

  localparam int CONES = 1 << CONE_W;
  localparam int BLOCKS = 1 << BLOCK_W;
  localparam int LEVELS = 1 << LEVEL_W;

  // fanout list word
  localparam int WORD_W = 128;
  localparam int ENTRIES = 8;
  localparam int ENTRY_LSB = 0;
  localparam int COUNT_LSB = 112;
  localparam int COUNT_W = 4;
  localparam int CONTINUE_BIT = 116;
  localparam int NEXT_LSB = 117;

  // exchange stream
  localparam int BEAT_W = 256;
  localparam int BEATS = CONES / BEAT_W;

  // bitmap geometry
  localparam int MAP_WORD_W = 64;
  localparam int MAP_ROWS = 64;
  localparam int MAP_ROW_W = 6;

endpackage
