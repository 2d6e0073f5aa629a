package iqe_pkg;

  // filter size, 2 planned, 3 allowed
  localparam int TAPS = 2;

  // sample and pair formats
  localparam int SAMPLE_W = 12;
  localparam int PAIR_W = 4 * SAMPLE_W;
  localparam int WORD_W = PAIR_W + 1;

  // filter
  localparam int COEF_W = 16;
  localparam int COEF_FRAC = 14;
  localparam int FILT_W = 14;
  localparam int FILTER_STAGES = TAPS + 2;

  // rotator
  localparam int ANGLE_W = 12;
  localparam int ANGLE_FRAC = 11;

  // memories
  localparam int PROFILES = 256;
  localparam int PROFILE_AW = 8;
  localparam int PROFILE_W = 128;
  localparam int DLINE_WORDS = 128;
  localparam int DLINE_AW = 7;
  localparam int DLINE_W = 64;

  // ring
  localparam int RING_W = 8;

  // structure
  localparam int CHANNELS = 8;
  localparam int CHANNEL_CHAINS = 4;
  localparam int TOP_CHAINS = CHANNELS * CHANNEL_CHAINS + 4;

endpackage
