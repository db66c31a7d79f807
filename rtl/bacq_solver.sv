// Burst solver

module bacq_solver
  import bacq_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           clear,
  input  logic [LANES-1:0]               rev_valid,
  input  logic [LANES*POS_BITS-1:0]      rev_pos,
  input  logic [LANES-1:0]               sum_valid,
  input  logic [LANES*SUM_BITS-1:0]      sum_data,
  input  logic [25*MINV_BITS-1:0]        minv,
  input  logic [TARGET_BITS-1:0]         target,
  input  logic [LANES*SKEW_BITS-1:0]     seed_skew,
  input  logic [LANES*GAIN_BITS-1:0]     seed_gain,
  input  logic [2*QUAD_BITS-1:0]         seed_quad,
  output logic                           result_valid,
  output logic [LANES*DC_BITS-1:0]       result_dc,
  output logic [LANES*GAIN_BITS-1:0]     result_gain,
  output logic [LANES*SKEW_BITS-1:0]     result_skew,
  output logic [2*QUAD_BITS-1:0]         result_quad
);

  // Hold the outputs at rest until the solver datapath lands
  assign result_valid = 1'b0;
  assign result_dc    = '0;
  assign result_gain  = '0;
  assign result_skew  = '0;
  assign result_quad  = '0;

endmodule
