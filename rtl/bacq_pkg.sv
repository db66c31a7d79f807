// Shared sizes and fields

package bacq_pkg;

  // Stream geometry
  localparam int LANES       = 4;
  localparam int SAMPLES     = 32;
  localparam int SAMPLE_BITS = 8;
  localparam int WORD_BITS   = SAMPLES * SAMPLE_BITS;

  // Template period: 45 samples carry exactly 28 symbols at 45 GS/s and 28 GBd
  localparam int CORRELATOR_TAPS = 45;
  localparam int TEMPLATES       = 4;
  localparam int OFFSETS         = SAMPLES;

  // Coefficient formats
  localparam int DC_BITS   = 10;
  localparam int GAIN_BITS = 10;
  localparam int SKEW_BITS = 6;
  localparam int QUAD_BITS = 10;
  localparam int MAX_SKEW  = 63;

  // Estimator formats
  localparam int CORR_BITS      = 7;
  localparam int METRIC_BITS    = 13;
  localparam int THRESHOLD_BITS = 13;
  localparam int WINDOW_BITS    = 2;
  localparam int WINDOW_GAP     = 8;
  localparam int SUM_BITS       = 21;
  localparam int SUM_WORDS      = 5;
  localparam int POS_BITS       = 16;
  localparam int MINV_BITS      = 24;
  localparam int WEIGHTS        = 10;
  localparam int WEIGHT_BITS    = 6;
  localparam int SCALE_BITS     = 5;
  localparam int TARGET_BITS    = 7;

  // Serial configuration chain of a lane
  localparam int CFG_BITS  = TEMPLATES * CORRELATOR_TAPS + THRESHOLD_BITS + WINDOW_BITS + WEIGHTS * WEIGHT_BITS + SCALE_BITS;
  localparam int CFG_BEAT  = 4;
  localparam int CFG_BEATS = (CFG_BITS + CFG_BEAT - 1) / CFG_BEAT;

  // Per-ONU store
  localparam int ONU_BITS      = 8;
  localparam int ONUS          = 256;
  localparam int SRAMS         = 13;
  localparam int SRAM_WIDTH    = 128;
  localparam int SRAM_DEPTH    = 256;
  localparam int TAP_BEATS     = 8;
  localparam int TAP_BEAT_BITS = 192;
  localparam int TAP_BITS      = TAP_BEATS * TAP_BEAT_BITS;
  localparam int RECORD_BITS   = SRAMS * SRAM_WIDTH;
  localparam int WRITEBACK_DEPTH = 4;

  // Grant fields
  localparam int GRANT_BITS = 64;

  // Scan
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS  = 8;
  localparam int SCAN_PORTS  = TOP_CHAINS + LANES * LANE_CHAINS;

  // Defaults seeded for a record without valid state
  localparam logic [DC_BITS-1:0]   DEFAULT_DC   = '0;
  localparam logic [GAIN_BITS-1:0] DEFAULT_GAIN = 10'd128;
  localparam logic [SKEW_BITS-1:0] DEFAULT_SKEW = '0;
  localparam logic [QUAD_BITS-1:0] DEFAULT_QUAD = '0;

endpackage
