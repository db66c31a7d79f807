// Acquisition front end top

module bacq_top
  import bacq_pkg::*;
(
  // Core clock and reset, southwest corner
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // ADC lanes, north edge
  input  logic                   lane_clk0,
  input  logic                   lane_clk1,
  input  logic                   lane_clk2,
  input  logic                   lane_clk3,
  input  logic                   lane_rst_n0,
  input  logic                   lane_rst_n1,
  input  logic                   lane_rst_n2,
  input  logic                   lane_rst_n3,
  input  logic [WORD_BITS-1:0]   adc_data0,
  input  logic [WORD_BITS-1:0]   adc_data1,
  input  logic [WORD_BITS-1:0]   adc_data2,
  input  logic [WORD_BITS-1:0]   adc_data3,

  // Corrected samples, east edge
  output logic [LANES*WORD_BITS-1:0] eq_sample_data,
  output logic                   eq_sample_valid,
  output logic                   eq_sample_burst,

  // Seed taps to the equalizer, east edge
  output logic [TAP_BEAT_BITS-1:0] eq_tap_out_data,
  output logic [ONU_BITS-1:0]    eq_tap_out_onu,
  output logic                   eq_tap_out_valid,
  input  logic                   eq_tap_out_ready,

  // Converged taps from the equalizer, east edge
  input  logic [TAP_BEAT_BITS-1:0] eq_tap_in_data,
  input  logic [ONU_BITS-1:0]    eq_tap_in_onu,
  input  logic                   eq_tap_in_valid,
  output logic                   eq_tap_in_ready,

  // MAC grants, south edge
  input  logic [GRANT_BITS-1:0]  mac_grant_data,
  input  logic                   mac_grant_valid,
  output logic                   mac_grant_ready,

  // AHB-Lite slave, south edge
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // Scan, south edge
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // The top's own chain inputs are connected when its chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0]  scan_out
);

  localparam int STATE_BITS = LANES * (DC_BITS + GAIN_BITS + SKEW_BITS) + 2 * QUAD_BITS + 1;

  // Reset
  logic                   core_sync_rst_n;
  logic [LANES-1:0]       lane_reset_hop;
  logic [LANES-1:0]       lane_core_rst_n;
  logic                   quad_rst_n;

  // Port qualifiers ahead of their reset gate
  logic                   burst_grant_ready;
  logic                   store_tap_in_ready;
  logic                   store_tap_out_valid;
  logic                   output_sample_valid;
  logic                   output_sample_burst;

  // Clocks
  logic [LANES-1:0]       lane_clk_pin;
  logic [LANES-1:0]       lane_rst_pin;
  logic [WORD_BITS-1:0]   adc_data_pin [LANES];
  logic                   hclk_tree;

  // Partition ports
  logic [LANE_CHAINS-1:0] lane_scan_out [LANES];
  logic [WORD_BITS-1:0]   lane_sample_data [LANES];
  logic [LANES-1:0]       lane_sample_valid;
  logic [LANES-1:0]       lane_sample_swap;
  logic [LANES-1:0]       lane_rev_valid;
  logic [POS_BITS-1:0]    lane_rev_pos [LANES];
  logic [LANES-1:0]       lane_sum_valid;
  logic [SUM_BITS-1:0]    lane_sum_data [LANES];
  logic [LANES-1:0]       lane_slip_event;
  logic [LANES-1:0]       lane_cfg_valid;
  logic [CFG_BEAT-1:0]    lane_cfg_data [LANES];
  logic [LANES-1:0]       lane_coef_valid;
  logic [DC_BITS-1:0]     lane_coef_dc [LANES];
  logic [GAIN_BITS-1:0]   lane_coef_gain [LANES];
  logic [SKEW_BITS-1:0]   lane_coef_skew [LANES];
  logic [LANES-1:0]       lane_coef_swap;
  logic [LANES-1:0]       lane_search_open;

  // Boundary registers, partitions to the strip
  logic [WORD_BITS-1:0]   sample_data_hop [LANES];
  logic [WORD_BITS-1:0]   sample_data_top [LANES];
  logic [LANES-1:0]       sample_valid_hop;
  logic [LANES-1:0]       sample_valid_top;
  logic [LANES-1:0]       sample_swap_hop;
  logic [LANES-1:0]       rev_valid_hop;
  logic [LANES-1:0]       rev_valid_top;
  logic [POS_BITS-1:0]    rev_pos_hop [LANES];
  logic [LANES*POS_BITS-1:0] rev_pos_top;
  logic [LANES-1:0]       sum_valid_hop;
  logic [LANES-1:0]       sum_valid_top;
  logic [SUM_BITS-1:0]    sum_data_hop [LANES];
  logic [LANES*SUM_BITS-1:0] sum_data_top;
  logic [LANES-1:0]       slip_event_hop;
  logic [LANES-1:0]       slip_event_top;

  // Boundary registers, strip to the partitions
  logic [LANES-1:0]       cfg_valid_hop;
  logic [CFG_BEAT-1:0]    cfg_data_hop [LANES];
  logic [LANES-1:0]       coef_swap_hop;
  logic [LANES-1:0]       search_open_hop;

  // Burst control
  logic [LANES-1:0]       burst_cfg_valid;
  logic [LANES*CFG_BEAT-1:0] burst_cfg_data;
  logic [LANES-1:0]       burst_coef_valid;
  logic [LANES*DC_BITS-1:0]   burst_coef_dc;
  logic [LANES*GAIN_BITS-1:0] burst_coef_gain;
  logic [LANES*SKEW_BITS-1:0] burst_coef_skew;
  logic [LANES-1:0]       burst_coef_swap;
  logic [LANES-1:0]       burst_search_open;
  logic                   quad_valid;
  logic [QUAD_BITS-1:0]   quad_x;
  logic [QUAD_BITS-1:0]   quad_y;
  logic                   sample_burst;
  logic                   missed_event;
  logic                   burst_cmd_done;

  // Solver
  logic                   solver_clear;
  logic [LANES*SKEW_BITS-1:0] seed_skew;
  logic [LANES*GAIN_BITS-1:0] seed_gain;
  logic [2*QUAD_BITS-1:0] seed_quad;
  logic                   result_valid;
  logic [LANES*DC_BITS-1:0]   result_dc;
  logic [LANES*GAIN_BITS-1:0] result_gain;
  logic [LANES*SKEW_BITS-1:0] result_skew;
  logic [2*QUAD_BITS-1:0] result_quad;

  // Store
  logic                   store_busy;
  logic                   recall_req;
  logic [ONU_BITS-1:0]    recall_onu;
  logic                   recall_defaults;
  logic                   recall_cancel;
  logic                   recall_state_valid;
  logic [STATE_BITS-1:0]  recall_state;
  logic                   recall_idle;
  logic                   state_commit_valid;
  logic                   state_commit_ready;
  logic [ONU_BITS-1:0]    state_commit_onu;
  logic [STATE_BITS-1:0]  state_commit_data;
  logic                   queue_enter;
  logic [ONU_BITS-1:0]    queue_onu;
  logic [2:0]             queue_count;
  logic                   dropped_event;
  logic                   lost_event;
  logic                   store_cmd_done;
  logic [SRAM_WIDTH-1:0]  cmd_rdata;

  // AHB commands and configuration
  logic                   cmd_req;
  logic [1:0]             cmd_kind;
  logic [ONU_BITS-1:0]    cmd_onu;
  logic [3:0]             cmd_sram;
  logic [SRAM_WIDTH-1:0]  cmd_wdata;
  logic                   cfg_load;
  logic                   cfg_grant_enable;
  logic [THRESHOLD_BITS-1:0] cfg_threshold;
  logic [WINDOW_BITS-1:0] cfg_window;
  logic [TARGET_BITS-1:0] cfg_target;
  logic [15:0]            cfg_tap_wait;
  logic [TEMPLATES*CORRELATOR_TAPS-1:0] cfg_templates;
  logic [25*MINV_BITS-1:0] cfg_minv;

  // Stream
  logic [WORD_BITS-1:0]   corrected [LANES];
  logic [1:0]             stream_valid;

  // Synchronize the core reset once
  bacq_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_sync_rst_n)
  );

  // Send the reset to the partitions
  // Every lane gets its own two registers, so all four leave reset in the same
  // cycle. The top's units take the synchronized reset directly.
  always_ff @(posedge core_clk) begin
    lane_reset_hop  <= {LANES{core_sync_rst_n}};
    lane_core_rst_n <= lane_reset_hop;
  end

  // Gate mac_grant_ready with the core reset pin
  // The pin itself, not the synchronized reset, so that the port falls as soon
  // as core_rst_n does, ahead of the edge that resets burst control, over a
  // path that timing can bound. The equalizer ports lie too far from the pin
  // for that, so they keep their flops. On release the flop behind the gate is
  // still 0.
  assign mac_grant_ready  = burst_grant_ready && core_rst_n;
  assign eq_tap_in_ready  = store_tap_in_ready;
  assign eq_tap_out_valid = store_tap_out_valid;
  assign eq_sample_valid  = output_sample_valid;
  assign eq_sample_burst  = output_sample_burst;

  // Gather the lane pins
  assign lane_clk_pin    = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_pin    = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign adc_data_pin[0] = adc_data0;
  assign adc_data_pin[1] = adc_data1;
  assign adc_data_pin[2] = adc_data2;
  assign adc_data_pin[3] = adc_data3;

  // Select the scan clock of the AHB tree
  bacq_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (hclk_tree)
  );

  // Lane partitions
  bacq_lane u_lane0 (
    .lane_clk     (lane_clk_pin[0]),
    .lane_rst_n   (lane_rst_pin[0]),
    .adc_data     (adc_data_pin[0]),
    .core_clk     (core_clk),
    .core_rst_n   (lane_core_rst_n[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[LANE_CHAINS*1 +: LANE_CHAINS]),
    .scan_out     (lane_scan_out[0]),
    .cfg_valid    (lane_cfg_valid[0]),
    .cfg_data     (lane_cfg_data[0]),
    .coef_valid   (lane_coef_valid[0]),
    .coef_dc      (lane_coef_dc[0]),
    .coef_gain    (lane_coef_gain[0]),
    .coef_skew    (lane_coef_skew[0]),
    .coef_swap    (lane_coef_swap[0]),
    .search_open  (lane_search_open[0]),
    .sample_data  (lane_sample_data[0]),
    .sample_valid (lane_sample_valid[0]),
    .sample_swap  (lane_sample_swap[0]),
    .rev_valid    (lane_rev_valid[0]),
    .rev_pos      (lane_rev_pos[0]),
    .sum_valid    (lane_sum_valid[0]),
    .sum_data     (lane_sum_data[0]),
    .slip_event   (lane_slip_event[0])
  );

  bacq_lane u_lane1 (
    .lane_clk     (lane_clk_pin[1]),
    .lane_rst_n   (lane_rst_pin[1]),
    .adc_data     (adc_data_pin[1]),
    .core_clk     (core_clk),
    .core_rst_n   (lane_core_rst_n[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[LANE_CHAINS*2 +: LANE_CHAINS]),
    .scan_out     (lane_scan_out[1]),
    .cfg_valid    (lane_cfg_valid[1]),
    .cfg_data     (lane_cfg_data[1]),
    .coef_valid   (lane_coef_valid[1]),
    .coef_dc      (lane_coef_dc[1]),
    .coef_gain    (lane_coef_gain[1]),
    .coef_skew    (lane_coef_skew[1]),
    .coef_swap    (lane_coef_swap[1]),
    .search_open  (lane_search_open[1]),
    .sample_data  (lane_sample_data[1]),
    .sample_valid (lane_sample_valid[1]),
    .sample_swap  (lane_sample_swap[1]),
    .rev_valid    (lane_rev_valid[1]),
    .rev_pos      (lane_rev_pos[1]),
    .sum_valid    (lane_sum_valid[1]),
    .sum_data     (lane_sum_data[1]),
    .slip_event   (lane_slip_event[1])
  );

  bacq_lane u_lane2 (
    .lane_clk     (lane_clk_pin[2]),
    .lane_rst_n   (lane_rst_pin[2]),
    .adc_data     (adc_data_pin[2]),
    .core_clk     (core_clk),
    .core_rst_n   (lane_core_rst_n[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[LANE_CHAINS*3 +: LANE_CHAINS]),
    .scan_out     (lane_scan_out[2]),
    .cfg_valid    (lane_cfg_valid[2]),
    .cfg_data     (lane_cfg_data[2]),
    .coef_valid   (lane_coef_valid[2]),
    .coef_dc      (lane_coef_dc[2]),
    .coef_gain    (lane_coef_gain[2]),
    .coef_skew    (lane_coef_skew[2]),
    .coef_swap    (lane_coef_swap[2]),
    .search_open  (lane_search_open[2]),
    .sample_data  (lane_sample_data[2]),
    .sample_valid (lane_sample_valid[2]),
    .sample_swap  (lane_sample_swap[2]),
    .rev_valid    (lane_rev_valid[2]),
    .rev_pos      (lane_rev_pos[2]),
    .sum_valid    (lane_sum_valid[2]),
    .sum_data     (lane_sum_data[2]),
    .slip_event   (lane_slip_event[2])
  );

  bacq_lane u_lane3 (
    .lane_clk     (lane_clk_pin[3]),
    .lane_rst_n   (lane_rst_pin[3]),
    .adc_data     (adc_data_pin[3]),
    .core_clk     (core_clk),
    .core_rst_n   (lane_core_rst_n[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[LANE_CHAINS*4 +: LANE_CHAINS]),
    .scan_out     (lane_scan_out[3]),
    .cfg_valid    (lane_cfg_valid[3]),
    .cfg_data     (lane_cfg_data[3]),
    .coef_valid   (lane_coef_valid[3]),
    .coef_dc      (lane_coef_dc[3]),
    .coef_gain    (lane_coef_gain[3]),
    .coef_skew    (lane_coef_skew[3]),
    .coef_swap    (lane_coef_swap[3]),
    .search_open  (lane_search_open[3]),
    .sample_data  (lane_sample_data[3]),
    .sample_valid (lane_sample_valid[3]),
    .sample_swap  (lane_sample_swap[3]),
    .rev_valid    (lane_rev_valid[3]),
    .rev_pos      (lane_rev_pos[3]),
    .sum_valid    (lane_sum_valid[3]),
    .sum_data     (lane_sum_data[3]),
    .slip_event   (lane_slip_event[3])
  );

  // Chain the scan ports
  // The top's own chains are stitched after synthesis, so their outputs are
  // tied low here.
  assign scan_out = {lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0],
                     {TOP_CHAINS{1'b0}}};

  // Register the partition outputs twice
  for (genvar lane = 0; lane < LANES; lane++) begin : g_boundary
    always_ff @(posedge core_clk) begin
      sample_data_hop[lane]  <= lane_sample_data[lane];
      sample_valid_hop[lane] <= lane_sample_valid[lane];
      sample_swap_hop[lane]  <= lane_sample_swap[lane];
      rev_valid_hop[lane]    <= lane_rev_valid[lane];
      rev_pos_hop[lane]      <= lane_rev_pos[lane];
      sum_valid_hop[lane]    <= lane_sum_valid[lane];
      sum_data_hop[lane]     <= lane_sum_data[lane];
      slip_event_hop[lane]   <= lane_slip_event[lane];
    end

    always_ff @(posedge core_clk) begin
      sample_data_top[lane]                      <= sample_data_hop[lane];
      sample_valid_top[lane]                     <= sample_valid_hop[lane];
      rev_valid_top[lane]                        <= rev_valid_hop[lane];
      rev_pos_top[POS_BITS*lane +: POS_BITS]     <= rev_pos_hop[lane];
      sum_valid_top[lane]                        <= sum_valid_hop[lane];
      sum_data_top[SUM_BITS*lane +: SUM_BITS]    <= sum_data_hop[lane];
      slip_event_top[lane]                       <= slip_event_hop[lane];
    end

    // Register the partition inputs twice
    // The coefficients and their load pass one register, because burst
    // control takes the seeds a cycle after the SRAM read. They still reach
    // the lanes in g + 6.
    always_ff @(posedge core_clk) begin
      cfg_valid_hop[lane]   <= burst_cfg_valid[lane];
      cfg_data_hop[lane]    <= burst_cfg_data[CFG_BEAT*lane +: CFG_BEAT];
      coef_swap_hop[lane]   <= burst_coef_swap[lane];
      search_open_hop[lane] <= burst_search_open[lane];
    end

    always_ff @(posedge core_clk) begin
      lane_cfg_valid[lane]   <= cfg_valid_hop[lane];
      lane_cfg_data[lane]    <= cfg_data_hop[lane];
      lane_coef_valid[lane]  <= burst_coef_valid[lane];
      lane_coef_dc[lane]     <= burst_coef_dc[DC_BITS*lane +: DC_BITS];
      lane_coef_gain[lane]   <= burst_coef_gain[GAIN_BITS*lane +: GAIN_BITS];
      lane_coef_skew[lane]   <= burst_coef_skew[SKEW_BITS*lane +: SKEW_BITS];
      lane_coef_swap[lane]   <= coef_swap_hop[lane];
      lane_search_open[lane] <= search_open_hop[lane];
    end
  end

  // Check that the lanes swap on one word
  swap_aligned : assert property (@(posedge core_clk) disable iff (!core_sync_rst_n)
    sample_valid_hop == '1 |-> (sample_swap_hop == '0 || sample_swap_hop == '1));

  // Reset the correctors through a register of their own
  // They sit at the east edge, a die's width from the synchronizer, and hold
  // no port qualifier, so their reset may come a cycle late.
  always_ff @(posedge core_clk) begin
    quad_rst_n <= core_sync_rst_n;
  end

  // Quadrature correction, X under lanes 0 and 1, Y under lanes 2 and 3
  bacq_quadrature u_quad_x (
    .core_clk   (core_clk),
    .rst_n      (quad_rst_n),
    .coef_valid (quad_valid),
    .coef_quad  (quad_x),
    .in_i       (sample_data_top[0]),
    .in_q       (sample_data_top[1]),
    .swap_ahead (sample_swap_hop[1]),
    .out_i      (corrected[0]),
    .out_q      (corrected[1])
  );

  bacq_quadrature u_quad_y (
    .core_clk   (core_clk),
    .rst_n      (quad_rst_n),
    .coef_valid (quad_valid),
    .coef_quad  (quad_y),
    .in_i       (sample_data_top[2]),
    .in_q       (sample_data_top[3]),
    .swap_ahead (sample_swap_hop[3]),
    .out_i      (corrected[2]),
    .out_q      (corrected[3])
  );

  // Carry the word qualifier past the correctors
  always_ff @(posedge core_clk) begin
    stream_valid[0] <= &sample_valid_top;
    stream_valid[1] <= stream_valid[0];
  end

  // Stage the words to the east edge
  bacq_output u_output (
    .core_clk        (core_clk),
    .rst_n           (core_sync_rst_n),
    .in_data         ({corrected[3], corrected[2], corrected[1], corrected[0]}),
    .in_valid        (stream_valid[1]),
    .in_burst        (sample_burst),
    .eq_sample_data  (eq_sample_data),
    .eq_sample_valid (output_sample_valid),
    .eq_sample_burst (output_sample_burst)
  );

  // Solver
  bacq_solver u_solver (
    .core_clk     (core_clk),
    .rst_n        (core_sync_rst_n),
    .scan_en      (scan_en),
    .clear        (solver_clear),
    .rev_valid    (rev_valid_top),
    .rev_pos      (rev_pos_top),
    .sum_valid    (sum_valid_top),
    .sum_data     (sum_data_top),
    .minv         (cfg_minv),
    .target       (cfg_target),
    .seed_skew    (seed_skew),
    .seed_gain    (seed_gain),
    .seed_quad    (seed_quad),
    .result_valid (result_valid),
    .result_dc    (result_dc),
    .result_gain  (result_gain),
    .result_skew  (result_skew),
    .result_quad  (result_quad)
  );

  // Burst control
  bacq_burst u_burst (
    .core_clk           (core_clk),
    .rst_n              (core_sync_rst_n),
    .mac_grant_data     (mac_grant_data),
    .mac_grant_valid    (mac_grant_valid),
    .mac_grant_ready    (burst_grant_ready),
    .cfg_grant_enable   (cfg_grant_enable),
    .cfg_templates      (cfg_templates),
    .cfg_threshold      (cfg_threshold),
    .cfg_window         (cfg_window),
    .cfg_minv           (cfg_minv),
    .cmd_req            (cmd_req),
    .cmd_kind           (cmd_kind),
    .cfg_load           (cfg_load),
    .cmd_done           (burst_cmd_done),
    .store_busy         (store_busy),
    .queue_count        (queue_count),
    .recall_idle        (recall_idle),
    .recall_req         (recall_req),
    .recall_onu         (recall_onu),
    .recall_defaults    (recall_defaults),
    .recall_cancel      (recall_cancel),
    .recall_state_valid (recall_state_valid),
    .recall_state       (recall_state),
    .state_commit_valid (state_commit_valid),
    .state_commit_ready (state_commit_ready),
    .state_commit_onu   (state_commit_onu),
    .state_commit_data  (state_commit_data),
    .queue_enter        (queue_enter),
    .queue_onu          (queue_onu),
    .lane_cfg_valid     (burst_cfg_valid),
    .lane_cfg_data      (burst_cfg_data),
    .lane_coef_valid    (burst_coef_valid),
    .lane_coef_dc       (burst_coef_dc),
    .lane_coef_gain     (burst_coef_gain),
    .lane_coef_skew     (burst_coef_skew),
    .lane_coef_swap     (burst_coef_swap),
    .lane_search_open   (burst_search_open),
    .rev_valid          (rev_valid_top),
    .quad_valid         (quad_valid),
    .quad_x             (quad_x),
    .quad_y             (quad_y),
    .solver_clear       (solver_clear),
    .seed_skew          (seed_skew),
    .seed_gain          (seed_gain),
    .seed_quad          (seed_quad),
    .result_valid       (result_valid),
    .result_dc          (result_dc),
    .result_gain        (result_gain),
    .result_skew        (result_skew),
    .result_quad        (result_quad),
    .sample_burst       (sample_burst),
    .missed_event       (missed_event)
  );

  // Store
  bacq_store u_store (
    .core_clk           (core_clk),
    .rst_n              (core_sync_rst_n),
    .scan_en            (scan_en),
    .store_busy         (store_busy),
    .recall_req         (recall_req),
    .recall_onu         (recall_onu),
    .recall_defaults    (recall_defaults),
    .recall_cancel      (recall_cancel),
    .recall_state_valid (recall_state_valid),
    .recall_state       (recall_state),
    .recall_idle        (recall_idle),
    .state_commit_valid (state_commit_valid),
    .state_commit_ready (state_commit_ready),
    .state_commit_onu   (state_commit_onu),
    .state_commit_data  (state_commit_data),
    .queue_enter        (queue_enter),
    .queue_onu          (queue_onu),
    .tap_wait           (cfg_tap_wait),
    .queue_count        (queue_count),
    .dropped_event      (dropped_event),
    .lost_event         (lost_event),
    .eq_tap_out_data    (eq_tap_out_data),
    .eq_tap_out_onu     (eq_tap_out_onu),
    .eq_tap_out_valid   (store_tap_out_valid),
    .eq_tap_out_ready   (eq_tap_out_ready),
    .eq_tap_in_data     (eq_tap_in_data),
    .eq_tap_in_onu      (eq_tap_in_onu),
    .eq_tap_in_valid    (eq_tap_in_valid),
    .eq_tap_in_ready    (store_tap_in_ready),
    .cmd_req            (cmd_req),
    .cmd_kind           (cmd_kind),
    .cmd_onu            (cmd_onu),
    .cmd_sram           (cmd_sram),
    .cmd_wdata          (cmd_wdata),
    .cmd_done           (store_cmd_done),
    .cmd_rdata          (cmd_rdata)
  );

  // AHB-Lite slave
  bacq_ahb u_ahb (
    .hclk             (hclk_tree),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .core_clk         (core_clk),
    .core_rst_n       (core_sync_rst_n),
    .scan_en          (scan_en),
    .cmd_req          (cmd_req),
    .cmd_kind         (cmd_kind),
    .cmd_onu          (cmd_onu),
    .cmd_sram         (cmd_sram),
    .cmd_wdata        (cmd_wdata),
    .cmd_done         (burst_cmd_done | store_cmd_done),
    .cmd_rdata        (cmd_rdata),
    .cfg_load         (cfg_load),
    .cfg_grant_enable (cfg_grant_enable),
    .cfg_threshold    (cfg_threshold),
    .cfg_window       (cfg_window),
    .cfg_target       (cfg_target),
    .cfg_tap_wait     (cfg_tap_wait),
    .cfg_templates    (cfg_templates),
    .cfg_minv         (cfg_minv),
    .store_busy       (store_busy),
    .slip_event       (slip_event_top),
    .missed_event     (missed_event),
    .dropped_event    (dropped_event),
    .lost_event       (lost_event)
  );

endmodule
