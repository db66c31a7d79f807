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
  input  logic                     recall_defaults,
  input  logic                     recall_cancel,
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

  localparam int CHAIN      = TAP_BEATS - 1;
  localparam int OUT_SLICES = 8;
  localparam int SLICE_BITS = TAP_BEAT_BITS / OUT_SLICES;
  localparam int BUS_STAGES = TAP_BEATS / 2;
  localparam int SLOTS      = WRITEBACK_DEPTH;
  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int BEAT_BITS  = $clog2(TAP_BEATS);
  localparam int VALID_BIT  = STATE_BITS - 1;
  localparam int EAST_PAIRS = 3;
  localparam int HOPS       = 4;

  localparam logic [STATE_BITS-1:0] DEFAULT_STATE = {1'b0, DEFAULT_QUAD, DEFAULT_QUAD,
                                                     {LANES{DEFAULT_SKEW, DEFAULT_GAIN, DEFAULT_DC}}};

  typedef enum logic [2:0] {
    TAP_FREE,
    TAP_FILL,
    TAP_MATCH,
    TAP_DECIDE,
    TAP_PENDING
  } tap_t;

  typedef enum logic [2:0] {
    RECORD_IDLE,
    RECORD_PENDING,
    RECORD_ISSUED,
    RECORD_DONE,
    RECORD_DRAIN
  } record_t;

  // Initialisation
  logic                     init_active;
  logic [7:0]               init_row;

  // SRAM ports
  logic [SRAMS-1:0]         sram_enable;
  logic [SRAMS-1:0]         sram_write;
  logic [7:0]               sram_address [SRAMS];
  logic [SRAMS-1:0]         sram_take_commit;
  logic [SRAMS-1:0]         sram_take_record;
  logic [SRAM_WIDTH-1:0]    sram_write_data [SRAMS];
  logic [SRAM_WIDTH-1:0]    sram_read_data [SRAMS];
  logic [TAP_BITS-1:0]      sram_taps;

  // Arbiter
  logic                     grant_init;
  logic                     grant_recall;
  logic                     grant_state;
  logic                     grant_tap;
  logic                     grant_record_state;
  logic                     grant_record_tap;
  logic                     record_wants_state;
  logic                     record_wants_tap;
  logic                     state_before_record;
  logic                     tap_before_record;

  // Recall
  logic                     recall_stage1;
  logic                     recall_stage2;
  logic                     defaults_stage1;
  logic                     defaults_stage2;
  logic [STATE_BITS-1:0]    recall_source;
  logic [ONU_BITS-1:0]      recall_onu_stage1;
  logic [ONU_BITS-1:0]      recall_onu_stage2;
  logic                     state_hit_stage1;
  logic                     state_hit_stage2;
  logic                     tap_hit_stage1;
  logic [TAP_BEATS-1:0]     tap_hit_stage2;
  logic [TAP_BEATS-1:0]     recall_take;
  logic [TAP_BITS-1:0]      recalled_taps;

  // Recall buffer and the outbound pair
  logic [TAP_BEAT_BITS-1:0] chain_beat [CHAIN];
  logic [2:0]               chain_count;
  logic                     chain_shift;
  logic                     chain_enable;
  logic                     chain_clk;
  logic                     out_push;
  logic                     out_taken;
  logic [TAP_BEAT_BITS-1:0] out_beat;
  logic [1:0]               out_count;
  logic                     out_write_slot;
  logic [OUT_SLICES-1:0]    out_read_slot;
  logic [TAP_BEAT_BITS-1:0] out_slot [2];

  // State commit buffer
  logic                     state_pending;
  logic [ONU_BITS-1:0]      state_onu;
  logic [STATE_BITS-1:0]    state_data;
  logic                     state_accept;
  logic                     state_clk;

  // Inbound skid at the east edge
  logic                     in_valid_q;
  logic [TAP_BEAT_BITS-1:0] in_data_q;
  logic [ONU_BITS-1:0]      in_onu_q;
  logic                     in_ready_q;
  logic                     in_arrived;
  logic [1:0]               in_count;
  logic [1:0]               in_count_next;
  logic [TAP_BEAT_BITS-1:0] skid_first_data;
  logic [ONU_BITS-1:0]      skid_first_onu;
  logic [TAP_BEAT_BITS-1:0] skid_second_data;
  logic [ONU_BITS-1:0]      skid_second_onu;
  logic [1:0]               skid_load;
  logic [1:0]               skid_clk;
  logic                     launch_allowed;
  logic                     launch;
  logic [BEAT_BITS-1:0]     launch_beat;
  logic [TAP_BEAT_BITS-1:0] launch_data;
  logic [ONU_BITS-1:0]      launch_onu;

  // Westbound bus and the commit buffer
  logic [BUS_STAGES-1:0]    bus_valid;
  logic [BEAT_BITS-1:0]     bus_beat [BUS_STAGES];
  logic [ONU_BITS-1:0]      bus_onu [BUS_STAGES];
  logic [TAP_BEAT_BITS-1:0] bus_data [BUS_STAGES];
  logic [BUS_STAGES-1:0]    bus_clk;
  logic [TAP_BEATS-1:0]     commit_load;
  logic [TAP_BEATS-1:0]     commit_clk;
  logic [TAP_BITS-1:0]      commit_taps;
  tap_t                     tap_state;
  logic [ONU_BITS-1:0]      tap_onu;

  // Write-back queue
  // Timers leave the counts open, since only their zero flags are used
  /* verilator lint_off PINCONNECTEMPTY */
  logic [SLOTS-1:0]         slot_valid;
  logic [SLOTS-1:0]         slot_expired;
  logic [ONU_BITS-1:0]      slot_onu [SLOTS];
  logic [SLOTS-1:0]         slot_timeout;
  logic [SLOTS-1:0]         slot_older [SLOTS];
  logic [SLOT_BITS-1:0]     slot_free;
  logic [SLOTS-1:0]         slot_match;
  logic [SLOTS-1:0]         slot_oldest;
  logic [SLOTS-1:0]         slot_lost;
  logic [SLOTS-1:0]         slot_lost_pick;
  logic [SLOTS-1:0]         slot_remove;
  logic [2:0]               match_count;
  logic [SLOTS-1:0]         matched_oldest;
  logic                     matched_any;
  logic                     matched_expired;
  logic                     matched_newer;
  logic                     decide_commit;
  logic                     decide_drop;

  // AHB record access
  record_t                  record_state;
  logic [1:0]               record_kind;
  logic [ONU_BITS-1:0]      record_onu;
  logic [3:0]               record_sram;
  logic [SRAM_WIDTH-1:0]    record_data;
  logic                     record_clk;
  logic                     record_start;
  logic                     record_valid_sram;
  logic                     record_read;
  logic [SRAMS-1:0]         record_select;
  logic [SRAM_WIDTH-1:0]    hop_word [HOPS];
  logic [HOPS-1:0]          hop_found;
  logic [SRAM_WIDTH-1:0]    gather_data [HOPS-1];
  logic [HOPS-2:0]          gather_valid;
  logic [SRAM_WIDTH-1:0]    row_word;
  logic                     row_found;
  logic                     row_done;

  // Sweep every row after reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row    <= '0;
    end else if (init_active) begin
      init_row <= init_row + 1'b1;
      if (init_row == 8'hFF) begin
        init_active <= 1'b0;
      end
    end
  end

  assign store_busy = init_active;

  // Arbitrate the SRAM ports
  // Recall goes first, then commits and AHB record accesses in the order in
  // which they were accepted. A commit that was pending when the AHB command
  // was taken is written before it, and a later one after it.
  assign record_wants_state = record_state == RECORD_PENDING && record_valid_sram && record_sram == 4'd0;
  assign record_wants_tap   = record_state == RECORD_PENDING && record_valid_sram && record_sram != 4'd0;

  assign grant_init         = init_active;
  assign grant_recall       = !init_active && recall_req;
  assign grant_state        = !init_active && !recall_req && state_pending
                              && (state_before_record || !record_wants_state);
  assign grant_record_state = !init_active && !recall_req && record_wants_state
                              && !(state_pending && state_before_record);
  assign grant_tap          = !init_active && !recall_req && tap_state == TAP_PENDING
                              && (tap_before_record || !record_wants_tap);
  assign grant_record_tap   = !init_active && !recall_req && record_wants_tap
                              && !(tap_state == TAP_PENDING && tap_before_record);

  // Register the SRAM inputs beside each macro
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
    end else begin
      for (int m = 0; m < SRAMS; m++) begin
        if (m == 0) begin
          sram_enable[m] <= grant_init || grant_recall || grant_state || grant_record_state;
        end else begin
          sram_enable[m] <= grant_init || grant_recall || grant_tap
                            || (grant_record_tap && record_sram == 4'(m));
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < SRAMS; m++) begin
      if (m == 0) begin
        sram_write[m]       <= grant_init || grant_state || (grant_record_state && record_kind == 2'd2);
        sram_take_commit[m] <= grant_state;
        sram_take_record[m] <= grant_record_state;
      end else begin
        sram_write[m]       <= grant_init || grant_tap || (grant_record_tap && record_kind == 2'd2);
        sram_take_commit[m] <= grant_tap;
        sram_take_record[m] <= grant_record_tap && record_sram == 4'(m);
      end
      if (grant_init) begin
        sram_address[m] <= init_row;
      end else if (grant_recall) begin
        sram_address[m] <= recall_onu;
      end else if (m == 0) begin
        sram_address[m] <= grant_state ? state_onu : record_onu;
      end else begin
        sram_address[m] <= grant_tap ? tap_onu : record_onu;
      end
    end
  end

  // Select the write data
  // Both selects are low during the sweep, which writes zero.
  assign sram_write_data[0] = ({SRAM_WIDTH{sram_take_commit[0]}} & SRAM_WIDTH'(state_data))
                              | ({SRAM_WIDTH{sram_take_record[0]}} & record_data);

  for (genvar m = 1; m < SRAMS; m++) begin : g_write_data
    assign sram_write_data[m] = ({SRAM_WIDTH{sram_take_commit[m]}} & commit_taps[SRAM_WIDTH*(m-1) +: SRAM_WIDTH])
                                | ({SRAM_WIDTH{sram_take_record[m]}} & record_data);
  end

  // SRAMs, row n of every macro holding ONU n
  for (genvar m = 0; m < SRAMS; m++) begin : g_sram
    bacq_sram u_sram (
      .clk        (core_clk),
      .enable     (sram_enable[m]),
      .write      (sram_write[m]),
      .address    (sram_address[m]),
      .write_data (sram_write_data[m]),
      .read_data  (sram_read_data[m])
    );
  end

  for (genvar m = 1; m < SRAMS; m++) begin : g_taps
    assign sram_taps[SRAM_WIDTH*(m-1) +: SRAM_WIDTH] = sram_read_data[m];
  end

  // Follow the recall
  // The sources are chosen in the cycle of the request, so both commit
  // buffers must hold their contents until the read data is registered two
  // cycles later. Inbound beats are held back for that time.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      recall_stage1 <= 1'b0;
      recall_stage2 <= 1'b0;
      recall_take   <= '0;
    end else begin
      recall_stage1 <= grant_recall;
      recall_stage2 <= recall_stage1 && !recall_cancel;
      recall_take   <= {TAP_BEATS{recall_stage1 && !recall_cancel}};
    end
  end

  always_ff @(posedge core_clk) begin
    recall_onu_stage1 <= recall_onu;
    recall_onu_stage2 <= recall_onu_stage1;
    defaults_stage1   <= recall_defaults;
    defaults_stage2   <= defaults_stage1;
    state_hit_stage1  <= state_pending && state_onu == recall_onu;
    state_hit_stage2  <= state_hit_stage1;
    tap_hit_stage1    <= (tap_state == TAP_PENDING || decide_commit) && tap_onu == recall_onu;
    tap_hit_stage2    <= {TAP_BEATS{tap_hit_stage1}};
  end

  // Take each part of the record from its newest complete source
  // Every beat has its own copies of the recall and hit flags, so that no
  // select spans the SRAM block.
  assign recall_source = state_hit_stage2 ? state_data : sram_read_data[0][STATE_BITS-1:0];

  for (genvar k = 0; k < TAP_BEATS; k++) begin : g_recalled
    assign recalled_taps[TAP_BEAT_BITS*k +: TAP_BEAT_BITS] =
      tap_hit_stage2[k] ? commit_taps[TAP_BEAT_BITS*k +: TAP_BEAT_BITS] : sram_taps[TAP_BEAT_BITS*k +: TAP_BEAT_BITS];
  end

  // Register the seeds beside SRAM 0
  // The defaults replace a state that is not valid or that the grant set
  // aside, so burst control takes the seeds straight from this register in
  // g + 4.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      recall_state_valid <= 1'b0;
    end else begin
      recall_state_valid <= recall_stage2;
    end
  end

  always_ff @(posedge core_clk) begin
    recall_state <= (defaults_stage2 || !recall_source[VALID_BIT]) ? DEFAULT_STATE : recall_source;
  end

  // Shift the recall buffer east
  // Beat 0 goes straight to the outbound pair, and beats 1 to 7 wait in the
  // chain. The chain moves only while the pair has room by its registered
  // count, so its enable never depends on eq_tap_out_ready.
  assign chain_shift  = !out_count[1] && chain_count != '0;
  assign chain_enable = recall_stage2 || chain_shift;

  bacq_clock_gate u_chain_gate (
    .clk         (core_clk),
    .enable      (chain_enable),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int k = 0; k < CHAIN - 1; k++) begin
      chain_beat[k] <= recall_take[k+1] ? recalled_taps[TAP_BEAT_BITS*(k+1) +: TAP_BEAT_BITS] : chain_beat[k+1];
    end
    chain_beat[CHAIN-1] <= recalled_taps[TAP_BEAT_BITS*CHAIN +: TAP_BEAT_BITS];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      chain_count <= '0;
    end else if (recall_stage2) begin
      chain_count <= 3'(CHAIN);
    end else if (chain_shift) begin
      chain_count <= chain_count - 1'b1;
    end
  end

  // Offer the beats on the port
  // The pair is written from the chain side and read by pointer, so
  // eq_tap_out_ready reaches only the count, the valid flag and the read
  // pointers beside the east pins, never the beat registers. Each slice of the
  // port has its own copy of the read pointer.
  assign out_push  = recall_take[0] || chain_shift;
  assign out_beat  = recall_take[0] ? recalled_taps[TAP_BEAT_BITS-1:0] : chain_beat[0];
  assign out_taken = eq_tap_out_valid && eq_tap_out_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_count        <= '0;
      out_write_slot   <= 1'b0;
      out_read_slot    <= '0;
      eq_tap_out_valid <= 1'b0;
    end else begin
      out_count        <= out_count + 2'(out_push) - 2'(out_taken);
      eq_tap_out_valid <= out_push || out_count[1] || (out_count[0] && !eq_tap_out_ready);
      if (out_push) out_write_slot <= !out_write_slot;
      if (out_taken) out_read_slot <= ~out_read_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_push) out_slot[out_write_slot] <= out_beat;
    if (recall_take[0]) eq_tap_out_onu <= recall_onu_stage2;
  end

  always_comb begin
    for (int slice = 0; slice < OUT_SLICES; slice++) begin
      eq_tap_out_data[SLICE_BITS*slice +: SLICE_BITS] = out_slot[out_read_slot[slice]][SLICE_BITS*slice +: SLICE_BITS];
    end
  end

  assign recall_idle = !recall_stage1 && !recall_stage2 && chain_count == '0 && !eq_tap_out_valid;

  // Hold the state commit
  assign state_commit_ready = !state_pending;
  assign state_accept       = state_commit_valid && !state_pending;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state_pending <= 1'b0;
    end else if (state_accept) begin
      state_pending <= 1'b1;
    end else if (grant_state) begin
      state_pending <= 1'b0;
    end
  end

  bacq_clock_gate u_state_gate (
    .clk         (core_clk),
    .enable      (state_accept),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_onu  <= state_commit_onu;
    state_data <= state_commit_data;
  end

  // Register the inbound port
  always_ff @(posedge core_clk) begin
    in_data_q <= eq_tap_in_data;
    in_onu_q  <= eq_tap_in_onu;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_valid_q <= eq_tap_in_valid;
      in_ready_q <= eq_tap_in_ready;
    end
  end

  assign in_arrived = in_valid_q && in_ready_q;

  // Launch beats west
  // A record starts only into a free commit buffer and never while a recall
  // may still read that buffer.
  assign launch_allowed = launch_beat != '0
                          || (tap_state == TAP_FREE && !recall_stage1 && !recall_stage2);
  assign launch         = launch_allowed && (in_count != '0 || in_arrived);
  assign launch_data    = (in_count != '0) ? skid_first_data : in_data_q;
  assign launch_onu     = (in_count != '0) ? skid_first_onu : in_onu_q;

  always_comb begin
    in_count_next = in_count;
    if (in_arrived && !launch) begin
      in_count_next = in_count + 1'b1;
    end else if (!in_arrived && launch) begin
      in_count_next = in_count - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_count <= '0;
    end else begin
      in_count <= in_count_next;
    end
  end

  // Keep the skid entries in arrival order
  // Entry 0 takes entry 1 only when both are full, otherwise the new beat, so
  // the data selects come from in_count and launch reaches only the two gates.
  assign skid_load[0] = launch && in_count != '0 ? (in_count == 2'd2 || in_arrived)
                                                 : (in_arrived && !launch && in_count == 2'd0);
  assign skid_load[1] = in_arrived && ((launch && in_count == 2'd2) || (!launch && in_count == 2'd1));

  for (genvar e = 0; e < 2; e++) begin : g_skid_in
    bacq_clock_gate u_skid_gate (
      .clk         (core_clk),
      .enable      (skid_load[e]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[e])
    );
  end

  always_ff @(posedge skid_clk[0]) begin
    skid_first_data <= (in_count == 2'd2) ? skid_second_data : in_data_q;
    skid_first_onu  <= (in_count == 2'd2) ? skid_second_onu : in_onu_q;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_second_data <= in_data_q;
    skid_second_onu  <= in_onu_q;
  end

  // Take a beat only when the skid can hold it
  // The ready flop cannot see this cycle's eq_tap_in_valid, so it assumes a
  // beat arrives in every cycle in which ready was high.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      eq_tap_in_ready <= 1'b0;
    end else begin
      eq_tap_in_ready <= !init_active && (3'(in_count_next) + 3'(eq_tap_in_ready)) <= 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      launch_beat <= '0;
    end else if (launch) begin
      launch_beat <= launch_beat + 1'b1;
    end
  end

  // Carry the beats west
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= {bus_valid[BUS_STAGES-2:0], launch};
    end
  end

  for (genvar j = 0; j < BUS_STAGES; j++) begin : g_bus
    bacq_clock_gate u_bus_gate (
      .clk         (core_clk),
      .enable      ((j == 0) ? launch : bus_valid[(j == 0) ? 0 : j-1]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk[j])
    );

    logic [BEAT_BITS-1:0]     beat;
    logic [ONU_BITS-1:0]      onu;
    logic [TAP_BEAT_BITS-1:0] data;

    if (j == 0) begin : g_first
      always_ff @(posedge bus_clk[j]) begin
        beat <= launch_beat;
        onu  <= launch_onu;
        data <= launch_data;
      end
    end else begin : g_next
      always_ff @(posedge bus_clk[j]) begin
        beat <= bus_beat[j-1];
        onu  <= bus_onu[j-1];
        data <= bus_data[j-1];
      end
    end

    assign bus_beat[j] = beat;
    assign bus_onu[j]  = onu;
    assign bus_data[j] = data;
  end

  // Load commit stage k beside the SRAMs of beat k
  for (genvar k = 0; k < TAP_BEATS; k++) begin : g_commit
    assign commit_load[k] = bus_valid[k/2] && bus_beat[k/2] == BEAT_BITS'(k);

    bacq_clock_gate u_commit_gate (
      .clk         (core_clk),
      .enable      (commit_load[k]),
      .test_enable (scan_en),
      .gated_clk   (commit_clk[k])
    );

    logic [TAP_BEAT_BITS-1:0] beat;

    always_ff @(posedge commit_clk[k]) begin
      beat <= bus_data[k/2];
    end

    assign commit_taps[TAP_BEAT_BITS*k +: TAP_BEAT_BITS] = beat;
  end

  // Follow the record through the commit buffer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tap_state <= TAP_FREE;
    end else begin
      case (tap_state)
        TAP_FREE: begin
          if (launch) begin
            tap_state <= TAP_FILL;
          end
        end
        TAP_FILL: begin
          if (commit_load[TAP_BEATS-1]) begin
            tap_state <= TAP_MATCH;
          end
        end
        TAP_MATCH: begin
          tap_state <= TAP_DECIDE;
        end
        TAP_DECIDE: begin
          tap_state <= decide_commit ? TAP_PENDING : TAP_FREE;
        end
        TAP_PENDING: begin
          if (grant_tap) begin
            tap_state <= TAP_FREE;
          end
        end
        default: begin
          tap_state <= TAP_FREE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit_load[0]) begin
      tap_onu <= bus_onu[0];
    end
  end

  // Match a complete record with the oldest entry of its ONU
  for (genvar i = 0; i < SLOTS; i++) begin : g_match
    logic [SLOTS-1:0] ahead;

    for (genvar j = 0; j < SLOTS; j++) begin : g_ahead
      assign ahead[j] = slot_older[j][i];
    end

    assign slot_match[i]  = slot_valid[i] && slot_onu[i] == tap_onu;
    assign slot_oldest[i] = slot_match[i] && !(|(slot_match & ahead));
    assign slot_lost[i]   = slot_valid[i] && slot_expired[i] && slot_timeout[i];
  end

  always_comb begin
    match_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      match_count = match_count + 3'(slot_match[i]);
    end
  end

  // Register the match
  // The queue is read once, in TAP_MATCH. Entries that enter or expire in that
  // cycle do not change the outcome, and no entry is removed as lost until the
  // outcome has been applied.
  always_ff @(posedge core_clk) begin
    if (tap_state == TAP_MATCH) begin
      matched_oldest  <= slot_oldest;
      matched_any     <= match_count != '0;
      matched_expired <= |(slot_oldest & slot_expired);
      matched_newer   <= match_count > 3'd1;
    end
  end

  // An expired entry still takes its record unless a newer burst of the same
  // ONU is also waiting, whose equalizer state the late record would overwrite.
  assign decide_commit = tap_state == TAP_DECIDE && matched_any && (!matched_expired || !matched_newer);
  assign decide_drop   = tap_state == TAP_DECIDE && !decide_commit;

  // Remove at most one lost entry a cycle
  always_comb begin
    slot_lost_pick = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_lost[i] && tap_state != TAP_MATCH && tap_state != TAP_DECIDE) begin
        slot_lost_pick    = '0;
        slot_lost_pick[i] = 1'b1;
      end
    end
  end

  assign slot_remove = slot_lost_pick | ((tap_state == TAP_DECIDE) ? matched_oldest : '0);

  always_comb begin
    slot_free = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        slot_free = SLOT_BITS'(i);
      end
    end
  end

  // Keep the queue entries
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid & ~slot_remove;
      if (queue_enter) begin
        slot_valid[slot_free] <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic entering;
    logic expiring;

    assign entering = queue_enter && slot_free == SLOT_BITS'(i);
    assign expiring = slot_valid[i] && slot_timeout[i] && !slot_expired[i];

    always_ff @(posedge core_clk) begin
      if (entering) begin
        slot_onu[i]     <= queue_onu;
        slot_expired[i] <= 1'b0;
        slot_older[i]   <= '0;
      end else begin
        if (expiring) begin
          slot_expired[i] <= 1'b1;
        end
        if (queue_enter) begin
          slot_older[i][slot_free] <= slot_valid[i] && !slot_remove[i];
        end
      end
    end

    // Time the wait, then the time after expiry
    bacq_countdown #(
      .WIDTH (16)
    ) u_timer (
      .clk     (core_clk),
      .load    (entering || expiring),
      .value   (tap_wait),
      .step    (slot_valid[i]),
      .count   (),
      .stepped (),
      .zero    (slot_timeout[i])
    );
  end

  /* verilator lint_on PINCONNECTEMPTY */

  // Report the queue
  always_comb begin
    queue_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      queue_count = queue_count + 3'(slot_valid[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dropped_event <= 1'b0;
      lost_event    <= 1'b0;
    end else begin
      dropped_event <= decide_drop;
      lost_event    <= |slot_lost_pick;
    end
  end

  // Take an AHB record command
  // Kinds 1 and 2 are served here and kind 0 by burst control. Any other kind
  // or an SRAM number above 12 is answered without an access.
  assign record_start      = record_state == RECORD_IDLE && cmd_req && cmd_kind != 2'd0 && !init_active;
  assign record_valid_sram = record_sram < 4'(SRAMS) && record_kind != 2'd3;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_state        <= RECORD_IDLE;
      state_before_record <= 1'b0;
      tap_before_record   <= 1'b0;
      cmd_done            <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      if (grant_state) begin
        state_before_record <= 1'b0;
      end
      if (grant_tap) begin
        tap_before_record <= 1'b0;
      end
      case (record_state)
        RECORD_IDLE: begin
          if (record_start) begin
            state_before_record <= (state_pending && !grant_state) || state_accept;
            tap_before_record   <= (tap_state == TAP_PENDING && !grant_tap) || decide_commit;
            record_state        <= RECORD_PENDING;
          end
        end
        RECORD_PENDING: begin
          if (!record_valid_sram) begin
            record_state <= RECORD_DONE;
          end else if (grant_record_state || grant_record_tap) begin
            record_state <= RECORD_ISSUED;
          end
        end
        RECORD_ISSUED: begin
          if (row_done) begin
            record_state <= RECORD_DONE;
          end
        end
        RECORD_DONE: begin
          cmd_done     <= 1'b1;
          record_state <= RECORD_DRAIN;
        end
        RECORD_DRAIN: begin
          if (!cmd_req) begin
            record_state <= RECORD_IDLE;
          end
        end
        default: begin
          record_state <= RECORD_IDLE;
        end
      endcase
    end
  end

  bacq_clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (record_start),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_kind <= cmd_kind;
    record_onu  <= cmd_onu;
    record_sram <= cmd_sram;
    record_data <= cmd_wdata;
  end

  // Gather the row that was read
  always_ff @(posedge core_clk) begin
    record_read <= record_kind == 2'd1;
    for (int m = 0; m < SRAMS; m++) begin
      record_select[m] <= sram_take_record[m];
    end
  end

  // Pass the row west along the SRAM row
  // The units follow the floorplan from the east end: the pairs 1-2, 3-4 and
  // 5-6, SRAM 0, then the pairs 7-8, 9-10 and 11-12. Each adds its own word to
  // the one from the east, so about one word of wires crosses each cut of the
  // SRAM block, where an AND-OR over all 13 SRAMs took about four. A register
  // after every second unit keeps each hop short. Registers after every unit
  // would push the top's scan chains past their length. The time to the west
  // end depends on the SRAM, so a flag travels with the row.
  for (genvar h = 0; h < HOPS; h++) begin : g_hop
    always_comb begin
      hop_word[h]  = '0;
      hop_found[h] = 1'b0;
      for (int m = 0; m < SRAMS; m++) begin
        if (gather_unit(m) / 2 == h) begin
          hop_word[h]  = hop_word[h] | ({SRAM_WIDTH{record_select[m]}} & sram_read_data[m]);
          hop_found[h] = hop_found[h] | record_select[m];
        end
      end
    end
  end

  for (genvar h = 0; h < HOPS - 1; h++) begin : g_gather
    if (h == 0) begin : g_first
      always_ff @(posedge core_clk) begin
        gather_data[h] <= hop_word[h];
      end

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          gather_valid[h] <= 1'b0;
        end else begin
          gather_valid[h] <= hop_found[h];
        end
      end
    end else begin : g_next
      always_ff @(posedge core_clk) begin
        gather_data[h] <= gather_data[h-1] | hop_word[h];
      end

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          gather_valid[h] <= 1'b0;
        end else begin
          gather_valid[h] <= gather_valid[h-1] | hop_found[h];
        end
      end
    end
  end

  assign row_word  = gather_data[HOPS-2] | hop_word[HOPS-1];
  assign row_found = gather_valid[HOPS-2] | hop_found[HOPS-1];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_done <= 1'b0;
    end else begin
      row_done <= row_found;
    end
  end

  always_ff @(posedge core_clk) begin
    if (record_state == RECORD_PENDING) begin
      cmd_rdata <= '0;
    end else if (row_found && record_read) begin
      cmd_rdata <= row_word;
    end
  end

  function automatic int gather_unit(input int m);
    if (m == 0) begin
      return EAST_PAIRS;
    end else if ((m - 1) / 2 < EAST_PAIRS) begin
      return (m - 1) / 2;
    end else begin
      return (m - 1) / 2 + 1;
    end
  endfunction

`ifndef SYNTHESIS
  // Arm the checks once reset has acted
  // Gate-level benches start every flop at 1, and the state before the first
  // reset is no state that burst control can reach.
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the hand-offs that the timing of burst control guarantees
  skid_in_bound : assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    !(in_count == 2'd2 && in_arrived && !launch));
  recall_after_commit : assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    !(recall_req && state_commit_valid));
  recall_into_idle : assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    recall_req |-> recall_idle);
`endif

endmodule
