package fdeq_pkg;

  // Block size
  localparam int BLOCK_BINS = 64;
  localparam int BEATS = BLOCK_BINS / 16;
  localparam int LANES = 8;
  localparam int LANE_BINS = BLOCK_BINS / LANES;
  localparam int ARMS = 4;

  // Word widths
  localparam int SAMPLE_BITS = 8;
  localparam int EQ_BITS = 10;
  localparam int TAP_BITS = 16;
  localparam int TAP_ONE = 1 << 14;
  localparam int ACC_BITS = 32;
  localparam int REORDER_BITS = 16;
  localparam int CGRAD_BITS = 22;

  // Tag and window
  localparam int TAG_BITS = 8;
  localparam int SAMPLE_STRIDE = 8;
  localparam int LATE_BLOCKS = 120;
  localparam int PRIORITY_BLOCKS = 100;
  localparam int RESET_DROP_CYCLES = 512;

  // Tap RAM: four sets of one word per four bins and arm
  localparam int SET_WORDS = ARMS * BLOCK_BINS / 4;
  localparam int SET_ADDR_BITS = $clog2(SET_WORDS);

  // Held-input RAM: 1024/N slots of N/16 words
  localparam int HELD_SLOTS = 1024 / BLOCK_BINS;
  localparam int HELD_WORDS = HELD_SLOTS * BEATS;

  // Accumulator RAM: two window buffers of arms x lane bins
  localparam int ACC_BUFFER_WORDS = ARMS * LANE_BINS;

  // X/E buffer of a lane: two blocks being multiplied and one arriving
  localparam int XE_ENTRIES = 3;

endpackage
