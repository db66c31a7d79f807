// Burst control

module bacq_burst
  import bacq_pkg::*;
#(
  localparam int STATE_BITS = LANES * (DC_BITS + GAIN_BITS + SKEW_BITS) + 2 * QUAD_BITS + 1
) (
  input  logic                                 core_clk,
  input  logic                                 rst_n,

  // MAC grants
  input  logic [GRANT_BITS-1:0]                mac_grant_data,
  input  logic                                 mac_grant_valid,
  output logic                                 mac_grant_ready,

  // Committed configuration
  input  logic                                 cfg_grant_enable,
  input  logic [TEMPLATES*CORRELATOR_TAPS-1:0] cfg_templates,
  input  logic [THRESHOLD_BITS-1:0]            cfg_threshold,
  input  logic [WINDOW_BITS-1:0]               cfg_window,

  // Configuration commit
  input  logic                                 cmd_req,
  input  logic [1:0]                           cmd_kind,
  output logic                                 cfg_load,
  output logic                                 cmd_done,

  // Store
  input  logic                                 store_busy,
  input  logic [2:0]                           queue_count,
  input  logic                                 recall_idle,
  output logic                                 recall_req,
  output logic [ONU_BITS-1:0]                  recall_onu,
  input  logic                                 recall_state_valid,
  input  logic [STATE_BITS-1:0]                recall_state,
  output logic                                 state_commit_valid,
  input  logic                                 state_commit_ready,
  output logic [ONU_BITS-1:0]                  state_commit_onu,
  output logic [STATE_BITS-1:0]                state_commit_data,
  output logic                                 queue_enter,
  output logic [ONU_BITS-1:0]                  queue_onu,

  // Lanes, ahead of the boundary registers
  output logic                                 lane_cfg_valid,
  output logic [CFG_BEAT-1:0]                  lane_cfg_data,
  output logic                                 lane_coef_valid,
  output logic [LANES*DC_BITS-1:0]             lane_coef_dc,
  output logic [LANES*GAIN_BITS-1:0]           lane_coef_gain,
  output logic [LANES*SKEW_BITS-1:0]           lane_coef_skew,
  output logic                                 lane_coef_swap,
  output logic                                 lane_search_open,
  input  logic [LANES-1:0]                     rev_valid,

  // Quadrature correctors
  output logic                                 quad_valid,
  output logic [QUAD_BITS-1:0]                 quad_x,
  output logic [QUAD_BITS-1:0]                 quad_y,

  // Solver
  output logic                                 solver_clear,
  output logic [LANES*SKEW_BITS-1:0]           seed_skew,
  output logic [LANES*GAIN_BITS-1:0]           seed_gain,
  output logic [2*QUAD_BITS-1:0]               seed_quad,
  input  logic                                 result_valid,
  input  logic [LANES*DC_BITS-1:0]             result_dc,
  input  logic [LANES*GAIN_BITS-1:0]           result_gain,
  input  logic [LANES*SKEW_BITS-1:0]           result_skew,
  input  logic [2*QUAD_BITS-1:0]               result_quad,

  // Stream and status
  output logic                                 sample_burst,
  output logic                                 missed_event
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{rst_n, mac_grant_data, mac_grant_valid, cfg_grant_enable, cfg_templates,
                    cfg_threshold, cfg_window, cmd_req, cmd_kind, store_busy, queue_count,
                    recall_idle, recall_state_valid, recall_state, state_commit_ready, rev_valid,
                    result_valid, result_dc, result_gain, result_skew, result_quad, core_clk};
  /* verilator lint_on UNUSEDSIGNAL */

  assign mac_grant_ready    = 1'b0;
  assign cfg_load           = 1'b0;
  assign cmd_done           = 1'b0;
  assign recall_req         = 1'b0;
  assign recall_onu         = '0;
  assign state_commit_valid = 1'b0;
  assign state_commit_onu   = '0;
  assign state_commit_data  = '0;
  assign queue_enter        = 1'b0;
  assign queue_onu          = '0;
  assign lane_cfg_valid     = 1'b0;
  assign lane_cfg_data      = '0;
  assign lane_coef_valid    = 1'b0;
  assign lane_coef_dc       = '0;
  assign lane_coef_gain     = {LANES{DEFAULT_GAIN}};
  assign lane_coef_skew     = '0;
  assign lane_coef_swap     = 1'b0;
  assign lane_search_open   = 1'b0;
  assign quad_valid         = 1'b0;
  assign quad_x             = '0;
  assign quad_y             = '0;
  assign solver_clear       = 1'b0;
  assign seed_skew          = '0;
  assign seed_gain          = {LANES{DEFAULT_GAIN}};
  assign seed_quad          = '0;
  assign sample_burst       = 1'b0;
  assign missed_event       = 1'b0;

endmodule
