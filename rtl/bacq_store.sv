// Per-ONU store

module bacq_store
  import bacq_pkg::*;
#(
  localparam int STATE_BITS = LANES * (DC_BITS + GAIN_BITS + SKEW_BITS) + 2 * QUAD_BITS + 1
) (
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  output logic                     store_busy,

  // Recall
  input  logic                     recall_req,
  input  logic [ONU_BITS-1:0]      recall_onu,
  output logic                     recall_state_valid,
  output logic [STATE_BITS-1:0]    recall_state,
  output logic                     recall_idle,

  // State commit
  input  logic                     state_commit_valid,
  output logic                     state_commit_ready,
  input  logic [ONU_BITS-1:0]      state_commit_onu,
  input  logic [STATE_BITS-1:0]    state_commit_data,

  // Write-back queue
  input  logic                     queue_enter,
  input  logic [ONU_BITS-1:0]      queue_onu,
  input  logic [15:0]              tap_wait,
  output logic [2:0]               queue_count,
  output logic                     dropped_event,
  output logic                     lost_event,

  // Seed taps out
  output logic [TAP_BEAT_BITS-1:0] eq_tap_out_data,
  output logic [ONU_BITS-1:0]      eq_tap_out_onu,
  output logic                     eq_tap_out_valid,
  input  logic                     eq_tap_out_ready,

  // Converged taps in
  input  logic [TAP_BEAT_BITS-1:0] eq_tap_in_data,
  input  logic [ONU_BITS-1:0]      eq_tap_in_onu,
  input  logic                     eq_tap_in_valid,
  output logic                     eq_tap_in_ready,

  // AHB record access
  input  logic                     cmd_req,
  input  logic [1:0]               cmd_kind,
  input  logic [ONU_BITS-1:0]      cmd_onu,
  input  logic [3:0]               cmd_sram,
  input  logic [SRAM_WIDTH-1:0]    cmd_wdata,
  output logic                     cmd_done,
  output logic [SRAM_WIDTH-1:0]    cmd_rdata
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{core_clk, rst_n, scan_en, recall_req, recall_onu, state_commit_valid,
                    state_commit_onu, state_commit_data, queue_enter, queue_onu, tap_wait,
                    eq_tap_out_ready, eq_tap_in_data, eq_tap_in_onu, eq_tap_in_valid, cmd_req,
                    cmd_kind, cmd_onu, cmd_sram, cmd_wdata};
  /* verilator lint_on UNUSEDSIGNAL */

  assign store_busy         = 1'b1;
  assign recall_state_valid = 1'b0;
  assign recall_state       = '0;
  assign recall_idle        = 1'b1;
  assign state_commit_ready = 1'b0;
  assign queue_count        = '0;
  assign dropped_event      = 1'b0;
  assign lost_event         = 1'b0;
  assign eq_tap_out_data    = '0;
  assign eq_tap_out_onu     = '0;
  assign eq_tap_out_valid   = 1'b0;
  assign eq_tap_in_ready    = 1'b0;
  assign cmd_done           = 1'b0;
  assign cmd_rdata          = '0;

endmodule
