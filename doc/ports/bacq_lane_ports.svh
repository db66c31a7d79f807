// Port list of bacq_lane (fixed)
module bacq_lane
  import bacq_pkg::*;
(
  // ADC side, north edge
  input  logic                   lane_clk,
  input  logic                   lane_rst_n,
  input  logic [WORD_BITS-1:0]   adc_data,

  // Core side, south edge
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  // Serial configuration
  input  logic                   cfg_valid,
  input  logic [CFG_BEAT-1:0]    cfg_data,

  // Coefficients
  input  logic                   coef_valid,
  input  logic [DC_BITS-1:0]     coef_dc,
  input  logic [GAIN_BITS-1:0]   coef_gain,
  input  logic [SKEW_BITS-1:0]   coef_skew,
  input  logic                   coef_swap,

  // Burst control
  input  logic                   search_open,

  // Sample stream
  output logic [WORD_BITS-1:0]   sample_data,
  output logic                   sample_valid,
  output logic                   sample_swap,

  // Estimator results
  output logic                   rev_valid,
  output logic [POS_BITS-1:0]    rev_pos,
  output logic                   sum_valid,
  output logic [SUM_BITS-1:0]    sum_data,

  // Status
  output logic                   slip_event
);
