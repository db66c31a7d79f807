// Burst control

module bacq_burst
  import bacq_pkg::*;
#(
  localparam int STATE_BITS = LANES * (DC_BITS + GAIN_BITS + SKEW_BITS) + 2 * QUAD_BITS + 1
) (
  input  logic                                 core_clk,
  input  logic                                 rst_n,

  // MAC grants, whose reserved bits 63:53 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [GRANT_BITS-1:0]                mac_grant_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                 mac_grant_valid,
  output logic                                 mac_grant_ready,

  // Committed configuration
  input  logic                                 cfg_grant_enable,
  input  logic [TEMPLATES*CORRELATOR_TAPS-1:0] cfg_templates,
  input  logic [THRESHOLD_BITS-1:0]            cfg_threshold,
  input  logic [WINDOW_BITS-1:0]               cfg_window,
  input  logic [25*MINV_BITS-1:0]              cfg_minv,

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
  output logic                                 recall_defaults,
  output logic                                 recall_cancel,
  input  logic                                 recall_state_valid,
  input  logic [STATE_BITS-1:0]                recall_state,
  output logic                                 state_commit_valid,
  input  logic                                 state_commit_ready,
  output logic [ONU_BITS-1:0]                  state_commit_onu,
  output logic [STATE_BITS-1:0]                state_commit_data,
  output logic                                 queue_enter,
  output logic [ONU_BITS-1:0]                  queue_onu,

  // Lanes, ahead of the boundary registers, one register for each lane
  output logic [LANES-1:0]                     lane_cfg_valid,
  output logic [LANES*CFG_BEAT-1:0]            lane_cfg_data,
  output logic [LANES-1:0]                     lane_coef_valid,
  output logic [LANES*DC_BITS-1:0]             lane_coef_dc,
  output logic [LANES*GAIN_BITS-1:0]           lane_coef_gain,
  output logic [LANES*SKEW_BITS-1:0]           lane_coef_skew,
  output logic [LANES-1:0]                     lane_coef_swap,
  output logic [LANES-1:0]                     lane_search_open,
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

  localparam int LEAD_BITS    = 16;
  localparam int LENGTH_BITS  = 16;
  localparam int SEARCH_BITS  = 12;
  localparam int MIN_LEAD     = 9;
  localparam int SWAP_AHEAD   = 7;
  localparam int ENDS         = WRITEBACK_DEPTH;
  localparam int TRAIL        = 14;
  localparam int QUAD_DELAY   = 10;
  localparam int REFINE_LIMIT = 1023;
  localparam int CHAIN_BITS   = CFG_BEAT * CFG_BEATS;
  localparam int QUAD_BASE    = LANES * (DC_BITS + GAIN_BITS + SKEW_BITS);

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    SWAPPED,
    SEARCH,
    REFINE,
    REFINED,
    CLOSE,
    RELEASE
  } phase_t;

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_WAIT,
    CFG_LOAD,
    CFG_SETTLE,
    CFG_SHIFT,
    CFG_DONE,
    CFG_DRAIN
  } commit_t;

  // Grant port registers
  logic [52:0]              grant_data_q;
  logic                     grant_valid_q;
  logic                     ready_q;
  logic                     accept;
  logic                     grant_seen;
  logic                     first;

  // Grant fields
  logic [ONU_BITS-1:0]      grant_onu;
  logic [LEAD_BITS-1:0]     grant_lead;
  logic [LENGTH_BITS-1:0]   grant_length;
  logic [SEARCH_BITS-1:0]   grant_search;
  logic                     grant_defaults;
  logic [LEAD_BITS-1:0]     lead_left;
  logic [LEAD_BITS-1:0]     lead_left_stepped;
  logic                     late;

  // Burst state
  phase_t                   phase;
  logic                     shadow_free;
  logic                     shadow_release;
  logic [ONU_BITS-1:0]      burst_onu;
  logic [SEARCH_BITS-1:0]   burst_search;
  logic [LENGTH_BITS-1:0]   burst_length;
  logic [LEAD_BITS-1:0]     timeline;
  logic                     search_zero;
  logic                     refine_zero;
  logic [LANES-1:0]         rev_seen;
  logic                     rev_all;
  logic                     seed_load;
  logic [TRAIL-1:0]         swap_trail;
  logic                     seed_swap;
  logic                     refined_load;
  logic                     miss;

  // Seeds as the store recalled them, defaults already applied
  logic [DC_BITS-1:0]       recalled_dc [LANES];
  logic [GAIN_BITS-1:0]     recalled_gain [LANES];
  logic [SKEW_BITS-1:0]     recalled_skew [LANES];
  logic [QUAD_BITS-1:0]     recalled_quad [2];

  // Quadrature delivery
  logic [QUAD_DELAY-1:0]    quad_pending;
  logic [2*QUAD_BITS-1:0]   quad_delay [QUAD_DELAY];
  logic [2*QUAD_BITS-1:0]   quad_next;

  // Pending burst ends
  logic [ENDS-1:0]          end_valid;
  logic [ENDS-1:0]          end_timed;
  logic [ENDS-1:0]          end_resolved;
  logic [ENDS-1:0]          end_zero;
  logic [ENDS-1:0]          end_load;
  logic [ONU_BITS-1:0]      end_onu [ENDS];
  logic [$clog2(ENDS)-1:0]  current_end;
  logic [$clog2(ENDS)-1:0]  free_end;
  logic [ENDS-1:0]          end_due;
  logic                     end_any_due;
  logic [$clog2(ENDS)-1:0]  end_pick;
  logic [2:0]               end_pending;
  logic [3:0]               queue_used;

  // Configuration commit
  commit_t                  commit;
  logic                     commit_pending;
  logic [6:0]               beat;
  logic [WEIGHTS*WEIGHT_BITS-1:0] lane_weights;
  logic [SCALE_BITS-1:0]    lane_scale;
  logic [CHAIN_BITS-1:0]    chain;
  (* keep *) logic          ready_base;
  logic                     ready_next;

  // Countdowns leave the outputs that a use does not need open
  /* verilator lint_off PINCONNECTEMPTY */

  // Register the grant port
  // The pins go straight into flops. The only exception is mac_grant_valid,
  // which also clears the ready flop after a transfer so that a second grant
  // is never taken in the cycle after the first.
  always_ff @(posedge core_clk) begin
    grant_data_q <= mac_grant_data[52:0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      ready_q       <= 1'b0;
    end else begin
      grant_valid_q <= mac_grant_valid;
      ready_q       <= mac_grant_ready;
    end
  end

  assign accept = grant_valid_q && ready_q;

  // Decode the grant
  assign grant_onu      = grant_data_q[7:0];
  assign grant_lead     = grant_data_q[23:8];
  assign grant_length   = grant_data_q[39:24];
  assign grant_search   = grant_data_q[51:40];
  assign grant_defaults = grant_data_q[52];

  // Count down the lead while the grant waits
  // lead_left is loaded with lead at the end of the first cycle in which the
  // grant is seen, one cycle after it was first offered at the pins, so it
  // holds S0 - t + 2 in every later cycle t.
  always_ff @(posedge core_clk) begin
    if (!rst_n || !grant_valid_q || accept) begin
      grant_seen <= 1'b0;
    end else begin
      grant_seen <= 1'b1;
    end
  end

  assign first = grant_valid_q && !grant_seen;

  bacq_countdown #(
    .WIDTH (LEAD_BITS)
  ) u_lead_left (
    .clk     (core_clk),
    .load    (first),
    .value   (grant_lead),
    .step    (grant_seen),
    .count   (lead_left),
    .stepped (lead_left_stepped),
    .zero    ()
  );

  // Close a grant whose remaining lead is below MIN_LEAD
  assign late = first ? grant_lead < LEAD_BITS'(MIN_LEAD) : lead_left < LEAD_BITS'(MIN_LEAD + 1);

  // Recall the record in the cycle after acceptance
  // The recall starts before the lead is checked, so that the SRAM address
  // path sees only the accept flop. A late grant cancels it a cycle later.
  assign recall_req      = accept;
  assign recall_onu      = grant_onu;
  assign recall_defaults = grant_defaults;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      recall_cancel <= 1'b0;
    end else begin
      recall_cancel <= accept && late;
    end
  end

  // Count the queue entries owed
  always_comb begin
    end_pending = '0;
    for (int i = 0; i < ENDS; i++) begin
      end_pending = end_pending + 3'(end_valid[i]);
    end
  end

  assign queue_used = 4'(queue_count) + 4'(end_pending) + 4'(queue_enter);

  // Decide whether the next cycle can take a grant
  // The MAC's valid joins at the last gate
  // mac_grant_valid arrives late in the cycle, so the other conditions are
  // formed apart and kept, and the port reaches the register through one gate.
  assign ready_base = cfg_grant_enable
                      && shadow_free
                      && !store_busy
                      && recall_idle
                      && !commit_pending
                      && queue_used < 4'(WRITEBACK_DEPTH)
                      && !accept;
  assign ready_next = ready_base && !(mac_grant_ready && mac_grant_valid);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mac_grant_ready <= 1'b0;
    end else begin
      mac_grant_ready <= ready_next;
    end
  end

  // Split the recalled state
  for (genvar lane = 0; lane < LANES; lane++) begin : g_recalled
    localparam int BASE = lane * (DC_BITS + GAIN_BITS + SKEW_BITS);
    assign recalled_dc[lane]   = recall_state[BASE +: DC_BITS];
    assign recalled_gain[lane] = recall_state[BASE + DC_BITS +: GAIN_BITS];
    assign recalled_skew[lane] = recall_state[BASE + DC_BITS + GAIN_BITS +: SKEW_BITS];
  end

  assign recalled_quad[0] = recall_state[QUAD_BASE +: QUAD_BITS];
  assign recalled_quad[1] = recall_state[QUAD_BASE + QUAD_BITS +: QUAD_BITS];

  // Take the seeds in g + 4
  assign seed_load = phase == ARMED && recall_state_valid;

  // Track the reversals
  assign rev_all = &(rev_seen | rev_valid);

  always_ff @(posedge core_clk) begin
    if (!rst_n || accept) begin
      rev_seen <= '0;
    end else if (phase == SWAPPED || phase == SEARCH) begin
      rev_seen <= rev_seen | rev_valid;
    end
  end

  // Close a burst as missed
  // A burst is missed when it is accepted too late, when a lane has not
  // reported its reversal by the deadline, or when the solver has not answered
  // REFINE_LIMIT cycles after the last reversal. The last case only follows a
  // fault such as a lane reset inside the window, and keeps the shadows from
  // being held for good.
  assign miss = (accept && late)
                || (phase == SEARCH && search_zero && !rev_all)
                || (phase == REFINE && refine_zero && !result_valid);

  assign refined_load = phase == REFINE && result_valid;

  // Free the shadows a cycle after the release
  // The release cycle is the one in which the refined swap leaves for the
  // lanes, and a grant taken in that cycle would overlap it.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      shadow_release <= 1'b0;
    end else begin
      shadow_release <= phase == RELEASE && (!state_commit_valid || state_commit_ready);
    end
  end

  // Run the burst timeline
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase       <= IDLE;
      shadow_free <= 1'b1;
    end else begin
      if (shadow_release) begin
        shadow_free <= 1'b1;
      end
      case (phase)
        IDLE: begin
          if (accept) begin
            shadow_free <= 1'b0;
            phase       <= late ? CLOSE : ARMED;
          end
        end
        ARMED: begin
          if (seed_swap) begin
            phase <= SWAPPED;
          end
        end
        SWAPPED: begin
          if (swap_trail[5]) begin
            phase <= SEARCH;
          end
        end
        SEARCH: begin
          if (rev_all) begin
            phase <= REFINE;
          end else if (search_zero) begin
            phase <= CLOSE;
          end
        end
        REFINE: begin
          if (result_valid) begin
            phase <= REFINED;
          end else if (refine_zero) begin
            phase <= CLOSE;
          end
        end
        REFINED: begin
          phase <= RELEASE;
        end
        CLOSE: begin
          phase <= RELEASE;
        end
        RELEASE: begin
          if (!state_commit_valid || state_commit_ready) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Hold the burst fields
  always_ff @(posedge core_clk) begin
    if (phase == IDLE && accept) begin
      burst_onu    <= grant_onu;
      burst_search <= grant_search;
      burst_length <= grant_length;
    end
  end

  // Count down to S0
  // timeline holds S0 - t + 2 from g + 2 on, taken over from lead_left, so the
  // swap flop is high at S0 - 4 and reaches the lanes' coef_swap at S0 - 2
  // through the two boundary registers.
  bacq_countdown #(
    .WIDTH (LEAD_BITS)
  ) u_timeline (
    .clk     (core_clk),
    .load    (accept),
    .value   (first ? grant_lead : lead_left_stepped),
    .step    (1'b1),
    .count   (timeline),
    .stepped (),
    .zero    ()
  );

  assign seed_swap = phase == ARMED && timeline == LEAD_BITS'(SWAP_AHEAD);

  // Count down the deadline
  // Loaded at S0 + 1, search_left reaches 0 at S0 + search + 2, the last cycle
  // in which a reversal reported at the lanes by S0 + search can arrive.
  bacq_countdown #(
    .WIDTH (SEARCH_BITS)
  ) u_search_left (
    .clk     (core_clk),
    .load    (swap_trail[5]),
    .value   (burst_search),
    .step    (1'b1),
    .count   (),
    .stepped (),
    .zero    (search_zero)
  );

  bacq_countdown #(
    .WIDTH (12)
  ) u_refine_left (
    .clk     (core_clk),
    .load    (phase == SEARCH),
    .value   (12'(REFINE_LIMIT)),
    .step    (1'b1),
    .count   (),
    .stepped (),
    .zero    (refine_zero)
  );

  // Load the shadows
  // The seeds come in g + 4, one cycle after the SRAM, and the lanes take
  // them through one boundary register, so they still reach the shadows in
  // g + 7. Every lane has its own copy of each control register.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_coef_valid <= '0;
    end else begin
      lane_coef_valid <= {LANES{seed_load || refined_load}};
    end
  end

  // Choose the refined values while the search is open
  // The registers load in every cycle and the lanes take them only with
  // coef_valid, so no load enable spans the die. Seeds are loaded before the
  // search opens and the refined values before it closes.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_coef
    always_ff @(posedge core_clk) begin
      if (lane_search_open[lane]) begin
        lane_coef_dc[DC_BITS*lane +: DC_BITS]       <= result_dc[DC_BITS*lane +: DC_BITS];
        lane_coef_gain[GAIN_BITS*lane +: GAIN_BITS] <= result_gain[GAIN_BITS*lane +: GAIN_BITS];
        lane_coef_skew[SKEW_BITS*lane +: SKEW_BITS] <= result_skew[SKEW_BITS*lane +: SKEW_BITS];
      end else begin
        lane_coef_dc[DC_BITS*lane +: DC_BITS]       <= recalled_dc[lane];
        lane_coef_gain[GAIN_BITS*lane +: GAIN_BITS] <= recalled_gain[lane];
        lane_coef_skew[SKEW_BITS*lane +: SKEW_BITS] <= recalled_skew[lane];
      end
    end
  end

  // Keep the seeds for the solver
  always_ff @(posedge core_clk) begin
    if (seed_load) begin
      for (int lane = 0; lane < LANES; lane++) begin
        seed_gain[GAIN_BITS*lane +: GAIN_BITS] <= recalled_gain[lane];
        seed_skew[SKEW_BITS*lane +: SKEW_BITS] <= recalled_skew[lane];
      end
      seed_quad <= {recalled_quad[1], recalled_quad[0]};
    end
  end

  // Swap all shadows at one word
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_coef_swap <= '0;
      swap_trail     <= '0;
    end else begin
      lane_coef_swap <= {LANES{seed_swap || phase == REFINED}};
      swap_trail     <= {swap_trail[TRAIL-2:0], seed_swap};
    end
  end

  // Mark the first burst word
  // swap_trail[k] is high at S0 - 4 + k, so the marker reaches the
  // correctors' outputs at S0 + 10 together with the word read at S0.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sample_burst <= 1'b0;
    end else begin
      sample_burst <= swap_trail[TRAIL-1];
    end
  end

  // Open and close the search
  // The search opens with the seed swap, so that it reaches the lanes in the same
  // cycle and burst word 0 is the first word taken into the sign history.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_search_open <= '0;
    end else if (seed_swap) begin
      lane_search_open <= '1;
    end else if (refined_load || miss) begin
      lane_search_open <= '0;
    end
  end

  // Clear the solver for every new burst and after a miss
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      solver_clear <= 1'b1;
    end else begin
      solver_clear <= accept || miss;
    end
  end

  // Report the miss
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      missed_event <= 1'b0;
    end else begin
      missed_event <= miss;
    end
  end

  // Commit the state
  // A grant closed at acceptance commits nothing and leaves its record as it
  // was, since its burst never started.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state_commit_valid <= 1'b0;
    end else if (refined_load || (miss && phase != IDLE)) begin
      state_commit_valid <= 1'b1;
    end else if (state_commit_ready) begin
      state_commit_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (refined_load) begin
      state_commit_onu  <= burst_onu;
      state_commit_data <= {1'b1, result_quad[QUAD_BITS +: QUAD_BITS], result_quad[0 +: QUAD_BITS],
                            result_skew[SKEW_BITS*3 +: SKEW_BITS], result_gain[GAIN_BITS*3 +: GAIN_BITS],
                            result_dc[DC_BITS*3 +: DC_BITS],
                            result_skew[SKEW_BITS*2 +: SKEW_BITS], result_gain[GAIN_BITS*2 +: GAIN_BITS],
                            result_dc[DC_BITS*2 +: DC_BITS],
                            result_skew[SKEW_BITS*1 +: SKEW_BITS], result_gain[GAIN_BITS*1 +: GAIN_BITS],
                            result_dc[DC_BITS*1 +: DC_BITS],
                            result_skew[SKEW_BITS*0 +: SKEW_BITS], result_gain[GAIN_BITS*0 +: GAIN_BITS],
                            result_dc[DC_BITS*0 +: DC_BITS]};
    end else if (miss) begin
      state_commit_onu  <= burst_onu;
      state_commit_data <= {1'b0, DEFAULT_QUAD, DEFAULT_QUAD,
                            {LANES{DEFAULT_SKEW, DEFAULT_GAIN, DEFAULT_DC}}};
    end
  end

  // Deliver the quadrature values to the correctors
  // They leave here 9 cycles after the lanes' coef_valid, and the corrector
  // registers them twice more, so its shadow loads 10 cycles after the lanes'
  // coef_valid reaches them. Every corrector shadow load then falls between
  // the same two swapped words as in the lanes.
  assign quad_next = seed_load ? {recalled_quad[1], recalled_quad[0]} : result_quad;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      quad_pending <= '0;
    end else begin
      quad_pending <= {quad_pending[QUAD_DELAY-2:0], seed_load || refined_load};
    end
  end

  always_ff @(posedge core_clk) begin
    quad_delay[0] <= quad_next;
    for (int i = 1; i < QUAD_DELAY; i++) begin
      quad_delay[i] <= quad_delay[i-1];
    end
  end

  assign quad_valid = quad_pending[QUAD_DELAY-1];
  assign quad_x     = quad_delay[QUAD_DELAY-1][0 +: QUAD_BITS];
  assign quad_y     = quad_delay[QUAD_DELAY-1][QUAD_BITS +: QUAD_BITS];

  // Pick the end slots
  always_comb begin
    free_end = '0;
    for (int i = ENDS - 1; i >= 0; i--) begin
      if (!end_valid[i]) begin
        free_end = ($clog2(ENDS))'(i);
      end
    end
  end

  assign end_due = end_valid & end_timed & end_resolved & end_zero;

  assign end_any_due = |end_due;

  always_comb begin
    end_pick = '0;
    for (int i = ENDS - 1; i >= 0; i--) begin
      if (end_due[i]) begin
        end_pick = ($clog2(ENDS))'(i);
      end
    end
  end

  // Time each burst to its end
  // The slot is taken at acceptance, so a burst always finds a queue entry
  // when it ends. Its timer starts at S0 - 2, which makes queue_enter rise at
  // S0 + length.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      end_valid    <= '0;
      end_timed    <= '0;
      end_resolved <= '0;
      current_end  <= '0;
    end else begin
      if (phase == IDLE && accept && !late) begin
        end_valid[free_end]    <= 1'b1;
        end_timed[free_end]    <= 1'b0;
        end_resolved[free_end] <= 1'b0;
        current_end            <= free_end;
      end
      if (swap_trail[2]) begin
        end_timed[current_end] <= 1'b1;
      end
      if (refined_load) begin
        end_resolved[current_end] <= 1'b1;
      end
      if (miss && phase != IDLE) begin
        end_valid[current_end] <= 1'b0;
      end
      if (end_any_due) begin
        end_valid[end_pick] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < ENDS; i++) begin : g_end
    always_ff @(posedge core_clk) begin
      end_load[i] <= swap_trail[1] && current_end == ($clog2(ENDS))'(i);
    end

    always_ff @(posedge core_clk) begin
      if (phase == IDLE && accept && free_end == ($clog2(ENDS))'(i)) begin
        end_onu[i] <= grant_onu;
      end
    end

    bacq_countdown #(
      .WIDTH (LENGTH_BITS)
    ) u_end_left (
      .clk     (core_clk),
      .load    (end_load[i]),
      .value   (burst_length),
      .step    (1'b1),
      .count   (),
      .stepped (),
      .zero    (end_zero[i])
    );
  end

  // Enter the write-back queue
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_enter <= 1'b0;
    end else begin
      queue_enter <= end_any_due;
    end
  end

  always_ff @(posedge core_clk) begin
    if (end_any_due) begin
      queue_onu <= end_onu[end_pick];
    end
  end

  // Derive the lanes' weights from the template block of MINV
  // The scale u is the smallest shift that brings the ten entries MINV(i, j),
  // 1 <= i <= j <= 4, into -32 .. 30, so that each rounds into 6 signed bits.
  // One entry is taken a step: ten steps find the scale, ten more round the
  // weights. The steps start in the settle cycle of a commit and end 20 cycles
  // later, well before beat 48, where the weights leave.
  localparam int WEIGHT_STEPS = 2 * WEIGHTS;

  logic [4:0]               weight_step;
  logic                     weight_busy;
  logic [3:0]               weight_entry;
  logic signed [MINV_BITS-1:0] weight_source;
  logic [4:0]               entry_scale;

  assign weight_entry = (weight_step < 5'(WEIGHTS)) ? 4'(weight_step) : 4'(weight_step - 5'(WEIGHTS));

  // Pick the entry of this step
  always_comb begin
    int index;
    int slot;
    index = 0;
    weight_source = '0;
    for (int i = 1; i < 5; i++) begin
      for (int j = i; j < 5; j++) begin
        slot = 5 * i + j;
        if (weight_entry == 4'(index))
          weight_source = signed'(cfg_minv[MINV_BITS*slot +: MINV_BITS]);
        index++;
      end
    end
  end

  // Find the smallest shift that fits this entry
  always_comb begin
    entry_scale = 5'd19;
    for (int u = 18; u >= 0; u--) begin
      logic signed [MINV_BITS-1:0] high;
      high = weight_source >>> (5 + u);
      if ((high == '0 || high == '1) && !(high == '0 && 5'(weight_source >>> u) == 5'h1f))
        entry_scale = 5'(u);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      weight_busy <= 1'b0;
      weight_step <= '0;
      lane_scale <= '0;
      lane_weights <= '0;
    end else if (commit == CFG_SETTLE) begin
      weight_busy <= 1'b1;
      weight_step <= '0;
      lane_scale <= '0;
    end else if (weight_busy) begin
      weight_step <= weight_step + 5'd1;
      if (weight_step == 5'(WEIGHT_STEPS - 1))
        weight_busy <= 1'b0;
      if (weight_step < 5'(WEIGHTS)) begin
        if (entry_scale > lane_scale)
          lane_scale <= entry_scale;
      end else begin
        logic signed [MINV_BITS:0] half;
        half = (lane_scale == '0) ? '0 : (MINV_BITS + 1)'(1) <<< (lane_scale - 5'd1);
        lane_weights[WEIGHT_BITS*weight_entry +: WEIGHT_BITS] <=
          WEIGHT_BITS'(((MINV_BITS + 1)'(weight_source) + half) >>> lane_scale);
      end
    end
  end

  // Build the configuration chain
  assign chain = {{(CHAIN_BITS-CFG_BITS){1'b0}}, lane_scale, lane_weights, cfg_window, cfg_threshold, cfg_templates};

  // Run the configuration commit
  // The commit waits until no burst holds the shadows and no grant is in
  // flight, then loads the held configuration and shifts the chain into every
  // lane before it answers. commit_pending marks the states from CFG_WAIT to
  // CFG_DONE in a register of its own, so that the grant's ready decision at
  // the MAC port does not reach back to the state register, which sits with the
  // chain.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      commit         <= CFG_IDLE;
      commit_pending <= 1'b0;
      beat           <= '0;
      cfg_load       <= 1'b0;
      cmd_done       <= 1'b0;
      lane_cfg_valid <= '0;
    end else begin
      cfg_load       <= 1'b0;
      cmd_done       <= 1'b0;
      lane_cfg_valid <= '0;
      case (commit)
        CFG_IDLE: begin
          if (cmd_req && cmd_kind == 2'd0) begin
            commit         <= CFG_WAIT;
            commit_pending <= 1'b1;
          end
        end
        CFG_WAIT: begin
          if (shadow_free && !accept && !mac_grant_ready) begin
            cfg_load <= 1'b1;
            commit   <= CFG_LOAD;
          end
        end
        CFG_LOAD: begin
          commit <= CFG_SETTLE;
        end
        CFG_SETTLE: begin
          beat   <= '0;
          commit <= CFG_SHIFT;
        end
        CFG_SHIFT: begin
          lane_cfg_valid <= '1;
          beat           <= beat + 1'b1;
          if (beat == 7'(CFG_BEATS - 1)) begin
            commit <= CFG_DONE;
          end
        end
        CFG_DONE: begin
          cmd_done       <= 1'b1;
          commit         <= CFG_DRAIN;
          commit_pending <= 1'b0;
        end
        CFG_DRAIN: begin
          if (!cmd_req) begin
            commit <= CFG_IDLE;
          end
        end
        default: begin
          commit         <= CFG_IDLE;
          commit_pending <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    lane_cfg_data <= {LANES{chain[CFG_BEAT*beat +: CFG_BEAT]}};
  end

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
