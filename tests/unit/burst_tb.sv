// Burst control unit bench

module burst_tb;
  import bacq_pkg::*;
  import bacq_model_pkg::*;

  localparam int STATE_BITS = LANES * (DC_BITS + GAIN_BITS + SKEW_BITS) + 2 * QUAD_BITS + 1;

  logic                                 clk = 1'b0;
  logic                                 rst_n;
  logic [GRANT_BITS-1:0]                mac_grant_data;
  logic                                 mac_grant_valid;
  logic                                 mac_grant_ready;
  logic                                 cfg_grant_enable;
  logic [TEMPLATES*CORRELATOR_TAPS-1:0] cfg_templates;
  logic [THRESHOLD_BITS-1:0]            cfg_threshold;
  logic [WINDOW_BITS-1:0]               cfg_window;
  logic [25*MINV_BITS-1:0]              cfg_minv;
  logic                                 cmd_req;
  logic [1:0]                           cmd_kind;
  logic                                 cfg_load;
  logic                                 cmd_done;
  logic                                 store_busy;
  logic [2:0]                           queue_count;
  logic                                 recall_idle;
  logic                                 recall_req;
  logic [ONU_BITS-1:0]                  recall_onu;
  logic                                 recall_defaults;
  logic                                 recall_cancel;
  logic                                 recall_state_valid;
  logic [STATE_BITS-1:0]                recall_state;
  logic                                 state_commit_valid;
  logic                                 state_commit_ready;
  logic [ONU_BITS-1:0]                  state_commit_onu;
  logic [STATE_BITS-1:0]                state_commit_data;
  logic                                 queue_enter;
  logic [ONU_BITS-1:0]                  queue_onu;
  logic [LANES-1:0]                     lane_cfg_valid;
  logic [LANES*CFG_BEAT-1:0]            lane_cfg_data;
  logic [LANES-1:0]                     lane_coef_valid;
  logic [LANES*DC_BITS-1:0]             lane_coef_dc;
  logic [LANES*GAIN_BITS-1:0]           lane_coef_gain;
  logic [LANES*SKEW_BITS-1:0]           lane_coef_skew;
  logic [LANES-1:0]                     lane_coef_swap;
  logic [LANES-1:0]                     lane_search_open;
  logic [LANES-1:0]                     rev_valid;
  logic                                 quad_valid;
  logic [QUAD_BITS-1:0]                 quad_x;
  logic [QUAD_BITS-1:0]                 quad_y;
  logic                                 solver_clear;
  logic [LANES*SKEW_BITS-1:0]           seed_skew;
  logic [LANES*GAIN_BITS-1:0]           seed_gain;
  logic [2*QUAD_BITS-1:0]               seed_quad;
  logic                                 result_valid;
  logic [LANES*DC_BITS-1:0]             result_dc;
  logic [LANES*GAIN_BITS-1:0]           result_gain;
  logic [LANES*SKEW_BITS-1:0]           result_skew;
  logic [2*QUAD_BITS-1:0]               result_quad;
  logic                                 sample_burst;
  logic                                 missed_event;

  int checks   = 0;
  int failures = 0;
  int cycle    = 0;

  // Event cycles seen at the outputs
  int recall_cycles [$];
  int coef_cycles [$];
  int swap_cycles [$];
  int open_cycles [$];
  int close_cycles [$];
  int burst_cycles [$];
  int quad_cycles [$];
  int missed_cycles [$];
  int enter_cycles [$];
  int commit_cycles [$];
  int accept_cycle;
  logic [STATE_BITS-1:0] committed_state;
  logic [ONU_BITS-1:0]   committed_onu;
  logic [ONU_BITS-1:0]   entered_onu;
  logic [LANES*DC_BITS-1:0] coef_dc_seen;
  logic [LANES*GAIN_BITS-1:0] coef_gain_seen;
  logic [LANES*SKEW_BITS-1:0] coef_skew_seen;
  logic [CFG_BEAT-1:0]   cfg_beats [$];
  int load_cycles [$];
  int ready_cycles [$];
  logic ready_last = 1'b0;
  logic                  search_open_last = 1'b0;

  always #5 clk = ~clk;

  bacq_burst u_burst (
    .core_clk           (clk),
    .rst_n              (rst_n),
    .mac_grant_data     (mac_grant_data),
    .mac_grant_valid    (mac_grant_valid),
    .mac_grant_ready    (mac_grant_ready),
    .cfg_grant_enable   (cfg_grant_enable),
    .cfg_templates      (cfg_templates),
    .cfg_threshold      (cfg_threshold),
    .cfg_window         (cfg_window),
    .cfg_minv           (cfg_minv),
    .cmd_req            (cmd_req),
    .cmd_kind           (cmd_kind),
    .cfg_load           (cfg_load),
    .cmd_done           (cmd_done),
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
    .lane_cfg_valid     (lane_cfg_valid),
    .lane_cfg_data      (lane_cfg_data),
    .lane_coef_valid    (lane_coef_valid),
    .lane_coef_dc       (lane_coef_dc),
    .lane_coef_gain     (lane_coef_gain),
    .lane_coef_skew     (lane_coef_skew),
    .lane_coef_swap     (lane_coef_swap),
    .lane_search_open   (lane_search_open),
    .rev_valid          (rev_valid),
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

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("burst: %s", what);
    end
  endtask

  // Log every output event by the cycle in which it is high
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int lane = 1; lane < LANES; lane++) begin
        if (lane_coef_valid[lane] != lane_coef_valid[0] || lane_coef_swap[lane] != lane_coef_swap[0]
            || lane_search_open[lane] != lane_search_open[0] || lane_cfg_valid[lane] != lane_cfg_valid[0]
            || lane_cfg_data[CFG_BEAT*lane +: CFG_BEAT] != lane_cfg_data[CFG_BEAT-1:0]) begin
          check(1'b0, $sformatf("lane %0d copies differ from lane 0 in cycle %0d", lane, cycle));
        end
      end
      if (mac_grant_valid && mac_grant_ready) begin
        accept_cycle = cycle;
      end
      if (recall_req) begin
        recall_cycles.push_back(cycle);
      end
      if (lane_coef_valid[0]) begin
        coef_cycles.push_back(cycle);
        coef_dc_seen   = lane_coef_dc;
        coef_gain_seen = lane_coef_gain;
        coef_skew_seen = lane_coef_skew;
      end
      if (lane_coef_swap[0]) begin
        swap_cycles.push_back(cycle);
      end
      if (lane_search_open[0] && !search_open_last) begin
        open_cycles.push_back(cycle);
      end
      if (!lane_search_open[0] && search_open_last) begin
        close_cycles.push_back(cycle);
      end
      search_open_last = lane_search_open[0];
      if (sample_burst) begin
        burst_cycles.push_back(cycle);
      end
      if (quad_valid) begin
        quad_cycles.push_back(cycle);
      end
      if (missed_event) begin
        missed_cycles.push_back(cycle);
      end
      if (queue_enter) begin
        enter_cycles.push_back(cycle);
        entered_onu = queue_onu;
      end
      if (state_commit_valid && state_commit_ready) begin
        commit_cycles.push_back(cycle);
        committed_state = state_commit_data;
        committed_onu   = state_commit_onu;
      end
      if (lane_cfg_valid[0]) begin
        cfg_beats.push_back(lane_cfg_data[CFG_BEAT-1:0]);
      end
      if (cfg_load) begin
        load_cycles.push_back(cycle);
      end
      if (mac_grant_ready && !ready_last) begin
        ready_cycles.push_back(cycle);
      end
      ready_last = mac_grant_ready;
    end
  end

  // Answer a recall three cycles later with the defaults applied, as the
  // store does
  logic [STATE_BITS-1:0] stored_state;
  logic [2:0]            recall_pipe = '0;
  logic [1:0]            defaults_pipe = '0;
  logic [STATE_BITS-1:0] seeds;

  always @(posedge clk) begin
    recall_pipe   <= {recall_pipe[1], recall_pipe[0] && !recall_cancel, recall_req};
    defaults_pipe <= {defaults_pipe[0], recall_defaults};
    if (recall_pipe[1]) begin
      seeds <= (defaults_pipe[1] || !stored_state[STATE_BITS-1])
               ? {1'b0, 20'd0, {LANES{6'd0, 10'd128, 10'd0}}} : stored_state;
    end else begin
      seeds <= 'x;
    end
  end

  assign recall_state_valid = recall_pipe[2];
  assign recall_state       = seeds;

  function automatic void clear_log();
    recall_cycles.delete();
    coef_cycles.delete();
    swap_cycles.delete();
    open_cycles.delete();
    close_cycles.delete();
    burst_cycles.delete();
    quad_cycles.delete();
    missed_cycles.delete();
    enter_cycles.delete();
    commit_cycles.delete();
    cfg_beats.delete();
    load_cycles.delete();
  endfunction

  function automatic logic [GRANT_BITS-1:0] grant(input int onu, input int lead, input int length,
                                                  input int search, input bit defaults);
    return {11'h5A5, defaults, 12'(search), 16'(length), 16'(lead), 8'(onu)};
  endfunction

  // Offer a grant after a delay and hold it until it is taken
  task automatic offer(input logic [GRANT_BITS-1:0] data, output int first_cycle);
    @(negedge clk);
    mac_grant_data  = data;
    mac_grant_valid = 1'b1;
    first_cycle     = cycle;
    do begin
      @(posedge clk);
    end while (!mac_grant_ready);
    @(negedge clk);
    mac_grant_valid = 1'b0;
    mac_grant_data  = 'x;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_free();
    while (!mac_grant_ready) begin
      @(negedge clk);
    end
  endtask

  // Report the reversals of the lanes at the given cycles
  task automatic reverse(input int at_cycle [LANES]);
    int done = 0;
    while (done < LANES) begin
      @(negedge clk);
      rev_valid = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (cycle == at_cycle[lane]) begin
          rev_valid[lane] = 1'b1;
          done++;
        end
      end
    end
    @(negedge clk);
    rev_valid = '0;
  endtask

  task automatic report_result(input int delay);
    wait_cycles(delay);
    result_dc   = {10'd4, 10'd3, 10'd2, 10'd1};
    result_gain = {10'd131, 10'd130, 10'd129, 10'd127};
    result_skew = {6'd9, 6'd5, 6'd0, 6'd3};
    result_quad = {10'd17, 10'h3F0};
    result_valid = 1'b1;
    @(negedge clk);
    result_valid = 1'b0;
  endtask

  function automatic logic [STATE_BITS-1:0] pack_state(input logic valid, input logic [LANES*DC_BITS-1:0] dc,
                                                       input logic [LANES*GAIN_BITS-1:0] gain,
                                                       input logic [LANES*SKEW_BITS-1:0] skew,
                                                       input logic [2*QUAD_BITS-1:0] quad);
    logic [STATE_BITS-1:0] state;
    for (int lane = 0; lane < LANES; lane++) begin
      state[26*lane +: 10]      = dc[10*lane +: 10];
      state[26*lane + 10 +: 10] = gain[10*lane +: 10];
      state[26*lane + 20 +: 6]  = skew[6*lane +: 6];
    end
    state[104 +: 10] = quad[0 +: 10];
    state[114 +: 10] = quad[10 +: 10];
    state[124]       = valid;
    return state;
  endfunction

  initial begin
    int v;
    int lead;
    int s0;
    int rev_at [LANES];
    logic [STATE_BITS-1:0] seeded;
    logic [STATE_BITS-1:0] defaults;
    config_t               cfg;

    mac_grant_data     = 'x;
    mac_grant_valid    = 1'b0;
    cfg_grant_enable   = 1'b1;
    cfg_templates      = {45'h123456789AB, 45'h0FEDCBA9876, 45'h15555555555, 45'h0AAAAAAAAAA};
    cfg_threshold      = 13'h1ABC;
    cfg_window         = 2'd2;

    // MINV with its template block on a scale edge: MINV(1, 1) needs u = 10 and rounds
    // up to 31, the most a weight holds, and the other entries round both ways around
    // their halves. The entries that the lanes do not read are at full scale.
    for (int i = 0; i < 25; i++)
      cfg_minv[MINV_BITS*i +: MINV_BITS] = (i < 5 || i % 5 == 0 || i / 5 > i % 5) ? 24'h7FFFFF : 24'h000000;
    cfg_minv[MINV_BITS*6 +: MINV_BITS]  = 24'(30 * 1024 + 512);
    cfg_minv[MINV_BITS*7 +: MINV_BITS]  = 24'(511);
    cfg_minv[MINV_BITS*8 +: MINV_BITS]  = 24'(512);
    cfg_minv[MINV_BITS*9 +: MINV_BITS]  = 24'(-512);
    cfg_minv[MINV_BITS*12 +: MINV_BITS] = 24'(-32 * 1024);
    cfg_minv[MINV_BITS*13 +: MINV_BITS] = 24'(-513);
    cfg_minv[MINV_BITS*14 +: MINV_BITS] = 24'(5 * 1024 - 1);
    cfg_minv[MINV_BITS*18 +: MINV_BITS] = 24'(-7 * 1024 - 512);
    cfg_minv[MINV_BITS*19 +: MINV_BITS] = 24'(-(7 * 1024 + 512) - 1);
    cfg_minv[MINV_BITS*24 +: MINV_BITS] = 24'(12 * 1024 + 511);
    cmd_req            = 1'b0;
    cmd_kind           = 2'd0;
    store_busy         = 1'b1;
    queue_count        = '0;
    recall_idle        = 1'b1;
    state_commit_ready = 1'b1;
    rev_valid          = '0;
    result_valid       = 1'b0;
    result_dc          = '0;
    result_gain        = '0;
    result_skew        = '0;
    result_quad        = '0;
    defaults = pack_state(1'b0, '0, {4{10'd128}}, '0, '0);
    seeded   = pack_state(1'b1, {10'd40, 10'd30, 10'd20, 10'd10}, {10'd140, 10'd120, 10'd110, 10'd100},
                          {6'd4, 6'd3, 6'd2, 6'd1}, {10'd7, 10'd6});
    stored_state = seeded;

    $display("burst: reset");
    rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    wait_cycles(4);
    check(!mac_grant_ready, "ready while the store is busy");
    store_busy = 1'b0;
    wait_cycles(3);
    check(mac_grant_ready, "ready low after the store is initialised");

    // Grant taken at once, refined after four reversals
    $display("burst: grant, seeds, swap and refinement");
    clear_log();
    lead = 40;
    offer(grant(33, lead, 300, 200, 1'b0), v);
    s0 = v + lead;
    check(accept_cycle == v, "grant not taken in its first cycle");
    while (cycle < s0 + 12) begin
      @(negedge clk);
    end
    check(recall_cycles.size() == 1 && recall_cycles[0] == accept_cycle + 1, "recall not in g + 1");
    check(coef_cycles.size() == 1 && coef_cycles[0] == accept_cycle + 5, "seeds not delivered in g + 5");
    check(coef_dc_seen == {10'd40, 10'd30, 10'd20, 10'd10}, "seed dc not taken from the record");
    check(coef_gain_seen == {10'd140, 10'd120, 10'd110, 10'd100}, "seed gain not taken from the record");
    check(coef_skew_seen == {6'd4, 6'd3, 6'd2, 6'd1}, "seed skew not taken from the record");
    check(quad_cycles.size() == 1 && quad_cycles[0] == accept_cycle + 14, "seed quad not sent 9 cycles after the seeds");
    check(swap_cycles.size() == 1 && swap_cycles[0] == s0 - 4, $sformatf("seed swap in %0d, S0 %0d", swap_cycles[0], s0));
    check(open_cycles.size() == 1 && open_cycles[0] == s0 - 4,
          $sformatf("search opened in %0d for S0 %0d", open_cycles[0], s0));
    check(burst_cycles.size() == 1 && burst_cycles[0] == s0 + 10,
          $sformatf("burst marker in %0d for S0 %0d", burst_cycles[0], s0));
    check(!mac_grant_ready, "ready while the shadows are held");
    rev_at = '{s0 + 50, s0 + 52, s0 + 49, s0 + 51};
    reverse(rev_at);
    report_result(100);
    wait_cycles(4);
    check(coef_cycles.size() == 2, "refined values not delivered");
    check(swap_cycles.size() == 2 && swap_cycles[1] == coef_cycles[1] + 1, "refined swap not one cycle after delivery");
    check(close_cycles.size() == 1 && close_cycles[0] == coef_cycles[1], "search not closed with the result");
    check(coef_dc_seen == {10'd4, 10'd3, 10'd2, 10'd1}, "refined dc wrong");
    check(commit_cycles.size() == 1 && committed_onu == 8'd33, "refined state not committed");
    check(committed_state == pack_state(1'b1, {10'd4, 10'd3, 10'd2, 10'd1}, {10'd131, 10'd130, 10'd129, 10'd127},
                                        {6'd9, 6'd5, 6'd0, 6'd3}, {10'd17, 10'h3F0}), "refined state packed wrong");
    check(missed_cycles.size() == 0, "refined burst counted as missed");
    wait_free();
    @(negedge clk);
    check(ready_cycles[$] == swap_cycles[1] + 3,
          $sformatf("ready in %0d after the refined swap in %0d", ready_cycles[$], swap_cycles[1]));
    while (cycle < s0 + 305) begin
      @(negedge clk);
    end
    check(enter_cycles.size() == 1 && enter_cycles[0] == s0 + 300 && entered_onu == 8'd33,
          "write-back entry not at S0 + length");

    // Wait counted against the lead
    $display("burst: wait counted against the lead, defaults flag");
    clear_log();
    cfg_grant_enable = 1'b0;
    @(negedge clk);
    mac_grant_data  = grant(34, 60, 100, 100, 1'b1);
    mac_grant_valid = 1'b1;
    v = cycle;
    wait_cycles(20);
    cfg_grant_enable = 1'b1;
    do begin
      @(posedge clk);
    end while (!mac_grant_ready);
    @(negedge clk);
    mac_grant_valid = 1'b0;
    s0 = v + 60;
    wait_cycles(60);
    check(swap_cycles.size() == 1 && swap_cycles[0] == s0 - 4, "seed swap not at v + lead after a wait");
    check(coef_dc_seen == '0 && coef_gain_seen == {4{10'd128}} && coef_skew_seen == '0, "defaults flag ignored");

    // Deadline met in its last cycle
    $display("burst: reversal in the last cycle before the deadline");
    rev_at = '{s0 + 100 + 2, s0 + 30, s0 + 30, s0 + 30};
    reverse(rev_at);
    wait_cycles(3);
    check(missed_cycles.size() == 0, "reversal at the deadline counted as missed");
    report_result(10);
    wait_free();

    // Deadline missed by one cycle
    $display("burst: reversal one cycle late closes the burst as missed");
    clear_log();
    stored_state = {1'b0, seeded[STATE_BITS-2:0]};
    offer(grant(35, 30, 100, 50, 1'b0), v);
    s0 = v + 30;
    rev_at = '{s0 + 50 + 3, s0 + 30, s0 + 30, s0 + 30};
    reverse(rev_at);
    wait_cycles(4);
    check(coef_dc_seen == '0 && coef_gain_seen == {4{10'd128}}, "invalid record not seeded with defaults");
    check(missed_cycles.size() == 1 && missed_cycles[0] == s0 + 50 + 3, "miss not reported at the deadline");
    check(commit_cycles.size() == 1 && committed_onu == 8'd35 && committed_state == defaults,
          "missed burst did not commit the default state");
    check(close_cycles.size() == 1, "search not closed after the miss");
    wait_free();
    wait_cycles(200);
    check(enter_cycles.size() == 0, "missed burst entered the write-back queue");

    // Lead too short
    $display("burst: grant with a lead below 9 is missed at once");
    clear_log();
    stored_state = seeded;
    offer(grant(36, 8, 100, 50, 1'b0), v);
    wait_cycles(6);
    check(coef_cycles.size() == 0, "late grant seeded the lanes");
    check(missed_cycles.size() == 1 && missed_cycles[0] == v + 2, "late grant not missed at once");
    check(commit_cycles.size() == 0, "late grant committed a state");
    wait_free();
    clear_log();
    offer(grant(37, 9, 100, 50, 1'b0), v);
    wait_cycles(20);
    check(missed_cycles.size() == 0 && swap_cycles.size() == 1 && swap_cycles[0] == v + 5,
          "grant with a lead of 9 not served");
    rev_at = '{v + 25, v + 25, v + 25, v + 25};
    reverse(rev_at);
    report_result(5);
    wait_free();

    // Configuration commit held behind a burst
    $display("burst: configuration commit waits for the shadows");
    clear_log();
    offer(grant(38, 20, 100, 50, 1'b0), v);
    @(negedge clk);
    cmd_req  = 1'b1;
    cmd_kind = 2'd0;
    wait_cycles(40);
    check(load_cycles.size() == 0, "configuration loaded while a burst holds the shadows");
    rev_at = '{v + 60, v + 60, v + 60, v + 60};
    reverse(rev_at);
    report_result(5);
    check(!mac_grant_ready, "ready while a commit is pending");
    do begin
      @(posedge clk);
    end while (!cmd_done);
    @(negedge clk);
    cmd_req = 1'b0;
    cfg.templates = cfg_templates;
    cfg.threshold = cfg_threshold;
    cfg.window    = cfg_window;
    cfg.minv      = cfg_minv;
    check(load_cycles.size() == 1 && load_cycles[0] > swap_cycles[1], "configuration loaded before the shadows were free");
    check(cfg_beats.size() == CFG_BEATS, $sformatf("%0d chain beats", cfg_beats.size()));
    for (int i = 0; i < CFG_BEATS && i < cfg_beats.size(); i++) begin
      check(cfg_beats[i] == chain_beat(cfg, i), $sformatf("chain beat %0d is %h, expected %h", i, cfg_beats[i],
                                                         chain_beat(cfg, i)));
    end
    wait_cycles(3);
    check(mac_grant_ready, "ready not back after the commit");

    // Queue room
    $display("burst: grants wait for queue room");
    queue_count = 3'd3;
    offer(grant(39, 20, 1000, 50, 1'b0), v);
    rev_at = '{v + 30, v + 30, v + 30, v + 30};
    reverse(rev_at);
    report_result(5);
    wait_cycles(10);
    check(!mac_grant_ready, "ready with the queue and a pending end filling it");
    queue_count = 3'd2;
    wait_cycles(3);
    check(mac_grant_ready, "ready low with room in the queue");
    queue_count = 3'd0;

    if (failures == 0) begin
      $display("burst: %0d passed, 0 failed", checks);
    end else begin
      $display("burst: %0d passed, %0d failed", checks - failures, failures);
    end
    $finish;
  end

  initial begin
    #1000000;
    $error("burst: time-out");
    $finish;
  end

endmodule
