package pnrc_pkg;

  // filter length, the only sizing parameter (4 to 8)
  localparam int TAPS = 8;

  // sample and feature widths
  localparam int SAMPLE_W = 8;
  localparam int COEF_W = 6;
  localparam int FILTER_W = 17;
  localparam int WEIGHT_W = 8;
  localparam int FIT_W = 19;
  localparam int FEATURE_W = 16;
  localparam int ABIN_W = 6;
  localparam int SBIN_W = 5;
  localparam int OFFSET_W = 12;
  localparam int SHIFT_W = 4;
  localparam int LOCKOUT_W = 6;
  localparam int ROW_W = 64;

  // lane and elastic buffer
  localparam int LANE_W = 32;
  localparam int BEAT_W = LANE_W + 1;
  localparam int ENTRY_W = 2 * BEAT_W;
  localparam int BUFFER_DEPTH = 8;
  localparam int FRAME_BEATS = 8;
  localparam int PHASE_W = 3;

  // edge lockout in samples
  localparam int LOCKOUT_MIN = 24;
  localparam int LOCKOUT_MAX = 32;

  // cycles from the read register to res_valid at the partition pins
  localparam int RESULT_DEPTH = 7;

  // cycles from cfg_switch at the pin to a class result of the first new group
  localparam int SWITCH_LEAD = 11;

  // core cycles between the synchronized core reset and the core domain reset
  localparam int CORE_RESET_DELAY = 16;

  // template row 3 fields
  localparam int T_THRESHOLD_LSB = 0;
  localparam int T_SHIFT_S_LSB = 17;
  localparam int T_SHIFT_A_LSB = 21;
  localparam int T_LOCKOUT_LSB = 25;
  localparam int T_AOFF_LSB = 31;
  localparam int T_ASHIFT_LSB = 43;
  localparam int T_SOFF_LSB = 47;
  localparam int T_SSHIFT_LSB = 59;

endpackage
