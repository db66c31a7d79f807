// Store unit bench

module store_tb;
  import bacq_pkg::*;

  localparam int STATE_BITS = LANES * (DC_BITS + GAIN_BITS + SKEW_BITS) + 2 * QUAD_BITS + 1;
  localparam int TAP_WAIT   = 60;

  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     store_busy;
  logic                     recall_req;
  logic [ONU_BITS-1:0]      recall_onu;
  logic                     recall_defaults;
  logic                     recall_cancel;
  logic                     recall_state_valid;
  logic [STATE_BITS-1:0]    recall_state;
  logic                     recall_idle;
  logic                     state_commit_valid;
  logic                     state_commit_ready;
  logic [ONU_BITS-1:0]      state_commit_onu;
  logic [STATE_BITS-1:0]    state_commit_data;
  logic                     queue_enter;
  logic [ONU_BITS-1:0]      queue_onu;
  logic [2:0]               queue_count;
  logic                     dropped_event;
  logic                     lost_event;
  logic [TAP_BEAT_BITS-1:0] eq_tap_out_data;
  logic [ONU_BITS-1:0]      eq_tap_out_onu;
  logic                     eq_tap_out_valid;
  logic                     eq_tap_out_ready;
  logic [TAP_BEAT_BITS-1:0] eq_tap_in_data;
  logic [ONU_BITS-1:0]      eq_tap_in_onu;
  logic                     eq_tap_in_valid;
  logic                     eq_tap_in_ready;
  logic                     cmd_req;
  logic [1:0]               cmd_kind;
  logic [ONU_BITS-1:0]      cmd_onu;
  logic [3:0]               cmd_sram;
  logic [SRAM_WIDTH-1:0]    cmd_wdata;
  logic                     cmd_done;
  logic [SRAM_WIDTH-1:0]    cmd_rdata;

  int checks   = 0;
  int failures = 0;
  int dropped  = 0;
  int lost     = 0;
  int out_ready_percent = 100;
  int in_valid_percent  = 100;

  // Records as the store should hold them
  logic [TAP_BITS-1:0]   expected_taps [256];
  logic [STATE_BITS-1:0] expected_state [256];

  // Beats seen on the seed port
  logic [TAP_BEAT_BITS-1:0] seen_beats [$];
  logic [ONU_BITS-1:0]      seen_onu [$];

  always #5 clk = ~clk;

  bacq_store u_store (
    .core_clk           (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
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
    .tap_wait           (16'(TAP_WAIT)),
    .queue_count        (queue_count),
    .dropped_event      (dropped_event),
    .lost_event         (lost_event),
    .eq_tap_out_data    (eq_tap_out_data),
    .eq_tap_out_onu     (eq_tap_out_onu),
    .eq_tap_out_valid   (eq_tap_out_valid),
    .eq_tap_out_ready   (eq_tap_out_ready),
    .eq_tap_in_data     (eq_tap_in_data),
    .eq_tap_in_onu      (eq_tap_in_onu),
    .eq_tap_in_valid    (eq_tap_in_valid),
    .eq_tap_in_ready    (eq_tap_in_ready),
    .cmd_req            (cmd_req),
    .cmd_kind           (cmd_kind),
    .cmd_onu            (cmd_onu),
    .cmd_sram           (cmd_sram),
    .cmd_wdata          (cmd_wdata),
    .cmd_done           (cmd_done),
    .cmd_rdata          (cmd_rdata)
  );

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("store: %s", what);
    end
  endtask

  // Count the events
  always @(posedge clk) begin
    if (rst_n && dropped_event) begin
      dropped++;
    end
    if (rst_n && lost_event) begin
      lost++;
    end
  end

  // Note how far the inbound skid fills
  int skid_peak = 0;

  always @(posedge clk) begin
    if (rst_n && int'(u_store.in_count) > skid_peak) begin
      skid_peak = int'(u_store.in_count);
    end
  end

  // Take seed beats with a random ready
  always @(negedge clk) begin
    eq_tap_out_ready <= ($urandom_range(99) < out_ready_percent);
  end

  always @(posedge clk) begin
    if (rst_n && eq_tap_out_valid && eq_tap_out_ready) begin
      seen_beats.push_back(eq_tap_out_data);
      seen_onu.push_back(eq_tap_out_onu);
    end
  end

  // Check that an offered beat holds until it is taken
  logic [TAP_BEAT_BITS-1:0] held_data;
  logic                     held_pending = 1'b0;

  always @(posedge clk) begin
    if (rst_n && held_pending) begin
      check(eq_tap_out_valid && eq_tap_out_data == held_data, "offered seed beat changed before it was taken");
    end
    held_pending <= rst_n && eq_tap_out_valid && !eq_tap_out_ready;
    held_data    <= eq_tap_out_data;
  end

  function automatic logic [TAP_BITS-1:0] random_taps();
    logic [TAP_BITS-1:0] taps;
    for (int i = 0; i < TAP_BITS / 32; i++) begin
      taps[32*i +: 32] = $urandom();
    end
    return taps;
  endfunction

  function automatic logic [STATE_BITS-1:0] random_state();
    logic [STATE_BITS-1:0] state;
    for (int i = 0; i < 4; i++) begin
      state[32*i +: 32] = $urandom();
    end
    return state;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Sample the inbound handshake at the rising edge
  logic eq_tap_in_ready_at_edge;

  always @(posedge clk) begin
    eq_tap_in_ready_at_edge <= eq_tap_in_ready;
  end

  // Send one converged record
  task automatic send_record(input logic [ONU_BITS-1:0] onu, input logic [TAP_BITS-1:0] taps);
    int beat = 0;
    bit taken;
    while (beat < TAP_BEATS) begin
      @(negedge clk);
      taken = eq_tap_in_valid && eq_tap_in_ready_at_edge;
      if (taken) begin
        beat++;
      end
      if (beat == TAP_BEATS) begin
        eq_tap_in_valid = 1'b0;
      end else if (!eq_tap_in_valid || taken) begin
        eq_tap_in_valid = $urandom_range(99) < in_valid_percent;
        eq_tap_in_onu   = onu;
        eq_tap_in_data  = taps[TAP_BEAT_BITS*beat +: TAP_BEAT_BITS];
      end
    end
  endtask

  // Wait until the store has settled the last record
  task automatic settle();
    wait_cycles(20);
  endtask

  task automatic enter_queue(input logic [ONU_BITS-1:0] onu);
    @(negedge clk);
    queue_enter = 1'b1;
    queue_onu   = onu;
    @(negedge clk);
    queue_enter = 1'b0;
  endtask

  task automatic commit_state(input logic [ONU_BITS-1:0] onu, input logic [STATE_BITS-1:0] data);
    @(negedge clk);
    state_commit_valid = 1'b1;
    state_commit_onu   = onu;
    state_commit_data  = data;
    do begin
      @(posedge clk);
    end while (!state_commit_ready);
    @(negedge clk);
    state_commit_valid = 1'b0;
  endtask

  task automatic record_command(input logic [1:0] kind, input logic [3:0] sram, input logic [ONU_BITS-1:0] onu,
                                input logic [SRAM_WIDTH-1:0] data, output logic [SRAM_WIDTH-1:0] result);
    @(negedge clk);
    cmd_req   = 1'b1;
    cmd_kind  = kind;
    cmd_sram  = sram;
    cmd_onu   = onu;
    cmd_wdata = data;
    do begin
      @(posedge clk);
    end while (!cmd_done);
    result = cmd_rdata;
    @(negedge clk);
    cmd_req = 1'b0;
  endtask

  // Read a whole record over the AHB path
  task automatic read_record(input logic [ONU_BITS-1:0] onu, output logic [TAP_BITS-1:0] taps,
                             output logic [STATE_BITS-1:0] state);
    logic [SRAM_WIDTH-1:0] row;
    record_command(2'd1, 4'd0, onu, '0, row);
    state = row[STATE_BITS-1:0];
    for (int m = 1; m < SRAMS; m++) begin
      record_command(2'd1, 4'(m), onu, '0, row);
      taps[SRAM_WIDTH*(m-1) +: SRAM_WIDTH] = row;
    end
  endtask

  // Recall one record and collect its eight beats
  task automatic recall(input logic [ONU_BITS-1:0] onu, output logic [STATE_BITS-1:0] state,
                        output logic [TAP_BITS-1:0] taps);
    while (!recall_idle) begin
      @(negedge clk);
    end
    seen_beats.delete();
    seen_onu.delete();
    recall_req = 1'b1;
    recall_onu = onu;
    @(negedge clk);
    recall_req = 1'b0;
    while (!recall_state_valid) begin
      @(negedge clk);
    end
    state = recall_state;
    while (seen_beats.size() < TAP_BEATS) begin
      @(negedge clk);
    end
    for (int k = 0; k < TAP_BEATS; k++) begin
      taps[TAP_BEAT_BITS*k +: TAP_BEAT_BITS] = seen_beats[k];
      check(seen_onu[k] == onu, "seed beat carries the wrong ONU");
    end
  endtask

  // Seeds of a state: the defaults unless the state is valid and the grant
  // asks for the record
  function automatic logic [STATE_BITS-1:0] seeds_of(input logic [STATE_BITS-1:0] state, input bit defaults);
    if (defaults || !state[STATE_BITS-1]) begin
      return {1'b0, DEFAULT_QUAD, DEFAULT_QUAD, {LANES{DEFAULT_SKEW, DEFAULT_GAIN, DEFAULT_DC}}};
    end
    return state;
  endfunction

  task automatic expect_record(input logic [ONU_BITS-1:0] onu, input string what);
    logic [TAP_BITS-1:0]   taps;
    logic [STATE_BITS-1:0] state;
    read_record(onu, taps, state);
    check(taps === expected_taps[onu], {what, ": taps in the SRAMs"});
    check(state === expected_state[onu], {what, ": state in SRAM 0"});
    recall(onu, state, taps);
    check(taps === expected_taps[onu], {what, ": recalled taps"});
    check(state === seeds_of(expected_state[onu], recall_defaults), {what, ": recalled seeds"});
  endtask

  initial begin
    logic [TAP_BITS-1:0]   taps;
    logic [TAP_BITS-1:0]   newer_taps;
    logic [STATE_BITS-1:0] state;
    int                    busy_cycles;
    int                    dropped_before;

    recall_req         = 1'b0;
    recall_onu         = '0;
    recall_defaults    = 1'b0;
    recall_cancel      = 1'b0;
    state_commit_valid = 1'b0;
    state_commit_onu   = '0;
    state_commit_data  = '0;
    queue_enter        = 1'b0;
    queue_onu          = '0;
    eq_tap_in_valid    = 1'b0;
    eq_tap_in_onu      = '0;
    eq_tap_in_data     = '0;
    cmd_req            = 1'b0;
    cmd_kind           = '0;
    cmd_onu            = '0;
    cmd_sram           = '0;
    cmd_wdata          = '0;
    for (int n = 0; n < 256; n++) begin
      expected_taps[n]  = '0;
      expected_state[n] = '0;
    end

    // Reset and sweep
    $display("store: reset and initial sweep");
    rst_n = 1'b0;
    wait_cycles(16);
    check(!eq_tap_in_ready && !eq_tap_out_valid, "tap ports active in reset");
    rst_n = 1'b1;
    busy_cycles = 0;
    while (store_busy) begin
      check(!eq_tap_in_ready, "eq_tap_in_ready high during the sweep");
      busy_cycles++;
      @(negedge clk);
    end
    check(busy_cycles == 256, $sformatf("sweep took %0d cycles", busy_cycles));
    expect_record(8'd5, "after the sweep");
    expect_record(8'd255, "last row after the sweep");

    // No entry of the ONU
    $display("store: record with no entry is dropped");
    dropped_before = dropped;
    send_record(8'd9, random_taps());
    settle();
    check(dropped == dropped_before + 1, "record without an entry was not dropped");
    expect_record(8'd9, "dropped record");

    // Entry not expired
    $display("store: record within its wait is committed");
    enter_queue(8'd10);
    wait_cycles(2);
    check(queue_count == 3'd1, "queue entry not counted");
    taps = random_taps();
    send_record(8'd10, taps);
    settle();
    expected_taps[10] = taps;
    check(queue_count == 3'd0, "committed entry not removed");
    expect_record(8'd10, "committed record");

    // Entry expired, no newer entry
    $display("store: late record with no newer entry is committed");
    enter_queue(8'd11);
    wait_cycles(TAP_WAIT + 10);
    check(u_store.slot_expired != '0, "entry did not expire");
    taps = random_taps();
    send_record(8'd11, taps);
    settle();
    expected_taps[11] = taps;
    check(queue_count == 3'd0, "late committed entry not removed");
    expect_record(8'd11, "late record");

    // Entry expired, a newer entry exists
    $display("store: late record with a newer entry is dropped");
    enter_queue(8'd12);
    wait_cycles(TAP_WAIT + 10);
    enter_queue(8'd12);
    dropped_before = dropped;
    send_record(8'd12, random_taps());
    settle();
    check(dropped == dropped_before + 1, "late record with a newer entry was not dropped");
    check(queue_count == 3'd1, "dropped record did not remove the oldest entry");
    taps = random_taps();
    send_record(8'd12, taps);
    settle();
    expected_taps[12] = taps;
    check(queue_count == 3'd0, "newer entry not removed");
    expect_record(8'd12, "record of the newer entry");

    // Lost entry
    $display("store: unanswered entry is removed as lost");
    enter_queue(8'd13);
    wait_cycles(2 * TAP_WAIT + 10);
    check(lost == 1, $sformatf("lost count is %0d", lost));
    check(queue_count == 3'd0, "lost entry not removed");

    // Oldest of two entries
    $display("store: two entries of one ONU take records in order");
    enter_queue(8'd14);
    enter_queue(8'd15);
    enter_queue(8'd14);
    taps = random_taps();
    send_record(8'd14, taps);
    settle();
    check(queue_count == 3'd2, "first record of ONU 14 removed the wrong number of entries");
    check(u_store.slot_onu[1] == 8'd15 && u_store.slot_valid[1], "entry of ONU 15 disturbed");
    newer_taps = random_taps();
    send_record(8'd14, newer_taps);
    settle();
    expected_taps[14] = newer_taps;
    send_record(8'd15, taps);
    settle();
    expected_taps[15] = taps;
    check(queue_count == 3'd0, "entries left after both ONUs answered");
    expect_record(8'd14, "second record of ONU 14");
    expect_record(8'd15, "record of ONU 15");

    // State from the commit buffer
    $display("store: recall takes an unwritten state from the commit buffer");
    state = random_state();
    @(negedge clk);
    state_commit_valid = 1'b1;
    state_commit_onu   = 8'd20;
    state_commit_data  = state;
    @(negedge clk);
    state_commit_valid = 1'b0;
    recall_req         = 1'b1;
    recall_onu         = 8'd20;
    check(u_store.state_pending, "state commit not held in the buffer");
    @(negedge clk);
    recall_req = 1'b0;
    check(u_store.state_hit_stage1, "recall did not find the state in the buffer");
    wait_cycles(12);
    expected_state[20] = state;
    expect_record(8'd20, "state from the buffer");

    // Seeds of a valid state, and defaults when the grant asks for them
    $display("store: recall seeds from a valid state, and defaults on request");
    state = random_state();
    state[STATE_BITS-1] = 1'b1;
    commit_state(8'd22, state);
    settle();
    expected_state[22] = state;
    expect_record(8'd22, "valid state");
    recall_defaults = 1'b1;
    expect_record(8'd22, "valid state with the defaults flag");
    recall_defaults = 1'b0;

    // Taps from the commit buffer
    $display("store: recall takes a complete unwritten record from the commit buffer");
    enter_queue(8'd21);
    taps = random_taps();
    fork
      send_record(8'd21, taps);
      begin
        while (int'(u_store.tap_state) != 3) begin
          @(negedge clk);
        end
        seen_beats.delete();
        recall_req = 1'b1;
        recall_onu = 8'd21;
        @(negedge clk);
        recall_req = 1'b0;
        check(u_store.tap_hit_stage1, "recall did not find the record in the buffer");
      end
    join
    while (seen_beats.size() < TAP_BEATS) begin
      @(negedge clk);
    end
    for (int k = 0; k < TAP_BEATS; k++) begin
      check(seen_beats[k] == taps[TAP_BEAT_BITS*k +: TAP_BEAT_BITS], $sformatf("beat %0d not taken from the buffer", k));
    end
    settle();
    expected_taps[21] = taps;
    expect_record(8'd21, "record from the buffer");

    // Cancelled recall
    $display("store: cancelled recall offers nothing");
    seen_beats.delete();
    @(negedge clk);
    recall_req = 1'b1;
    recall_onu = 8'd10;
    @(negedge clk);
    recall_req    = 1'b0;
    recall_cancel = 1'b1;
    @(negedge clk);
    recall_cancel = 1'b0;
    for (int i = 0; i < 12; i++) begin
      check(!recall_state_valid && !eq_tap_out_valid, "cancelled recall offered its record");
      @(negedge clk);
    end
    check(recall_idle, "store not idle after a cancelled recall");

    // State commit and AHB order
    $display("store: AHB write after a state commit wins");
    commit_state(8'd30, random_state());
    record_command(2'd2, 4'd0, 8'd30, 128'h1234, taps[SRAM_WIDTH-1:0]);
    expected_state[30] = STATE_BITS'(128'h1234);
    expect_record(8'd30, "AHB write after commit");

    // Stalls on both tap ports
    $display("store: both tap ports with random stalls");
    out_ready_percent = 40;
    in_valid_percent  = 50;
    for (int round = 0; round < 6; round++) begin
      logic [ONU_BITS-1:0] onu;
      onu = 8'(40 + round);
      seen_beats.delete();
      enter_queue(onu);
      taps = random_taps();
      send_record(onu, taps);
      expected_taps[onu] = taps;
    end
    settle();
    for (int round = 0; round < 6; round++) begin
      expect_record(8'(40 + round), "record under stalls");
    end

    check(skid_peak == 2, $sformatf("inbound skid filled to %0d entries only", skid_peak));

    if (failures == 0) begin
      $display("store: %0d passed, 0 failed", checks);
    end else begin
      $display("store: %0d passed, %0d failed", checks - failures, failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $error("store: time-out");
    $finish;
  end

endmodule
