// Top-level testbench

`timescale 1ns/1ps

module bacq_tb;

  import bacq_pkg::*;
  import bacq_model_pkg::*;
  import bacq_stimulus_pkg::*;

  localparam int HISTORY        = 4096;
  localparam int RESOLVE_DEPTH  = 3;
  localparam int RESOLVED_READS = 256;
  localparam int MAX_ERRORS     = 12;
  localparam int STREAM_LATENCY = 12;
  localparam int ZERO_WORD      = -1;
  localparam int UNKNOWN_WORD   = -2;
  localparam int MARGINAL_THRESHOLDS [3] = '{1750, 1950, 2300};
  localparam int REPORT_MARGIN  = 3;
  localparam int PERIOD_NOTES   = 40;

  // Lead of core_rst_n before a core edge that clears mac_grant_ready at that edge, in ns
  localparam real RESET_LEAD_MAC = 0.55;

  // AHB register offsets
  localparam logic [15:0] REG_ID            = 16'h000;
  localparam logic [15:0] REG_CONTROL       = 16'h004;
  localparam logic [15:0] REG_STATUS        = 16'h008;
  localparam logic [15:0] REG_STATUS_CLEAR  = 16'h00C;
  localparam logic [15:0] REG_MISSED_COUNT  = 16'h010;
  localparam logic [15:0] REG_DROPPED_COUNT = 16'h014;
  localparam logic [15:0] REG_LOST_COUNT    = 16'h018;
  localparam logic [15:0] REG_THRESHOLD     = 16'h020;
  localparam logic [15:0] REG_WINDOW        = 16'h024;
  localparam logic [15:0] REG_TARGET        = 16'h028;
  localparam logic [15:0] REG_TAP_WAIT      = 16'h02C;
  localparam logic [15:0] REG_TEMPLATE      = 16'h040;
  localparam logic [15:0] REG_MINV          = 16'h080;
  localparam logic [15:0] REG_CONFIG_COMMIT = 16'h100;
  localparam logic [15:0] REG_RECORD_ONU    = 16'h110;
  localparam logic [15:0] REG_RECORD_SRAM   = 16'h114;
  localparam logic [15:0] REG_RECORD_CMD    = 16'h118;
  localparam logic [15:0] REG_RECORD_DATA   = 16'h120;

  // Ports
  logic                       core_clk;
  logic                       core_rst_n;
  logic                       lane_clk0, lane_clk1, lane_clk2, lane_clk3;
  logic                       lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3;
  word_t                      adc_data0, adc_data1, adc_data2, adc_data3;
  logic [LANES*WORD_BITS-1:0] eq_sample_data;
  logic                       eq_sample_valid;
  logic                       eq_sample_burst;
  logic [TAP_BEAT_BITS-1:0]   eq_tap_out_data;
  logic [ONU_BITS-1:0]        eq_tap_out_onu;
  logic                       eq_tap_out_valid;
  logic                       eq_tap_out_ready;
  logic [TAP_BEAT_BITS-1:0]   eq_tap_in_data;
  logic [ONU_BITS-1:0]        eq_tap_in_onu;
  logic                       eq_tap_in_valid;
  logic                       eq_tap_in_ready;
  logic [GRANT_BITS-1:0]      mac_grant_data;
  logic                       mac_grant_valid;
  logic                       mac_grant_ready;
  logic                       hclk;
  logic                       hresetn;
  logic                       ahb_hsel;
  logic [15:0]                ahb_haddr;
  logic [1:0]                 ahb_htrans;
  logic                       ahb_hwrite;
  logic [2:0]                 ahb_hsize;
  logic [2:0]                 ahb_hburst;
  logic [3:0]                 ahb_hprot;
  logic [31:0]                ahb_hwdata;
  logic [31:0]                ahb_hrdata;
  logic                       ahb_hreadyout;
  logic                       ahb_hresp;
  logic                       scan_en;
  logic                       scan_mode;
  logic [SCAN_PORTS-1:0]      scan_in;
  logic [SCAN_PORTS-1:0]      scan_out;

  bacq_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .lane_clk0        (lane_clk0),
    .lane_clk1        (lane_clk1),
    .lane_clk2        (lane_clk2),
    .lane_clk3        (lane_clk3),
    .lane_rst_n0      (lane_rst_n0),
    .lane_rst_n1      (lane_rst_n1),
    .lane_rst_n2      (lane_rst_n2),
    .lane_rst_n3      (lane_rst_n3),
    .adc_data0        (adc_data0),
    .adc_data1        (adc_data1),
    .adc_data2        (adc_data2),
    .adc_data3        (adc_data3),
    .eq_sample_data   (eq_sample_data),
    .eq_sample_valid  (eq_sample_valid),
    .eq_sample_burst  (eq_sample_burst),
    .eq_tap_out_data  (eq_tap_out_data),
    .eq_tap_out_onu   (eq_tap_out_onu),
    .eq_tap_out_valid (eq_tap_out_valid),
    .eq_tap_out_ready (eq_tap_out_ready),
    .eq_tap_in_data   (eq_tap_in_data),
    .eq_tap_in_onu    (eq_tap_in_onu),
    .eq_tap_in_valid  (eq_tap_in_valid),
    .eq_tap_in_ready  (eq_tap_in_ready),
    .mac_grant_data   (mac_grant_data),
    .mac_grant_valid  (mac_grant_valid),
    .mac_grant_ready  (mac_grant_ready),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Bursts as the bench follows them
  class burst_record;
    int               id;
    int               onu;
    logic [GRANT_BITS-1:0] grant;
    int               lead;
    int               length;
    int               search;
    bit               use_defaults;
    bit               wait_for_ready;
    longint           offer_at;
    longint           offered;
    longint           accepted;
    longint           remaining;
    bit               lead_missed;
    longint           swap_read;
    bit               seeds_known;
    state_t           seeds;
    bit               refined_known;
    state_t           refined;
    bit               deadline_missed;
    bit               closed;
    longint           refined_swap;
    longint           window_end;
    longint           reversal_latest;
    bit               undetermined;
    bit               returns_taps;
    int               tap_delay;
    taps_t            converged;
    tx_burst          tx;
    bit               abandoned;
    positions_t       positions;
    bit               reversal_known [LANES];
    longint           reversal_error [LANES];
    int               threshold;
    bit               period_seen [LANES][PERIOD_NOTES];
    bit               period_valid [LANES][PERIOD_NOTES];
    int               period_metric [LANES][PERIOD_NOTES];
    longint           period_turn [LANES][PERIOD_NOTES];
    string            edge_case;
    bit               edge_refined;
    bit               edge_report [LANES];
    bit               edge_probe [LANES];
    longint           edge_energy [LANES];
    int               edge_shift [LANES];
    bit               decision_seen [LANES];
    longint           decision_energy [LANES];
    int               decision_shift [LANES];
    bit               decision_accepted [LANES];

    function new(int burst_id);
      id = burst_id;
      offered = -1;
      accepted = -1;
      swap_read = -1;
      refined_swap = -1;
      window_end = -1;
      reversal_latest = -1;
      seeds_known = 0;
      refined_known = 0;
      deadline_missed = 0;
      lead_missed = 0;
      closed = 0;
      undetermined = 0;
      returns_taps = 1;
      tap_delay = 16;
      abandoned = 0;
      wait_for_ready = 0;
      threshold = 0;
      edge_case = "";
      edge_refined = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        reversal_known[lane] = 0;
        reversal_error[lane] = 0;
        edge_report[lane] = 0;
        edge_probe[lane] = 0;
        edge_energy[lane] = 0;
        edge_shift[lane] = 0;
        decision_seen[lane] = 0;
        decision_energy[lane] = 0;
        decision_shift[lane] = 0;
        decision_accepted[lane] = 0;
        for (int p = 0; p < PERIOD_NOTES; p++) begin
          period_seen[lane][p] = 0;
          period_valid[lane][p] = 0;
          period_metric[lane][p] = 0;
          period_turn[lane][p] = 0;
        end
      end
    endfunction
  endclass

  // Tap records on the way out and in
  class tap_record;
    int     onu;
    taps_t  taps;
    taps_t  alternative;
    bit     has_alternative;
    longint accepted;
    longint start;
    int     beat;
    burst_record burst;
  endclass

  // Alignment hypothesis: read indices of the last four read cycles, newest first
  typedef struct packed {
    int r0;
    int r1;
    int r2;
    int r3;
    int option;
  } hypothesis_t;

  localparam int OPTION_ACTIVE  = 0;
  localparam int OPTION_REFINED = 1;

  // Bench state
  string        test_name;
  int           first_part;
  int           last_part;
  int           seed;
  real          core_period;
  real          lane_half [LANES];
  real          lane_phase [LANES];
  real          hclk_half;
  longint       cycle;
  longint       hcycle;
  int           errors;
  bit           finished;
  bit           powered;
  bit           stopping;

  signal_source source;
  random_source random;
  store_model   store;
  lane_search   search [LANES];
  config_t      cfg_written;
  config_t      cfg_core;
  bit           core_configured;
  bit           commit_started;

  word_t        lane_history [LANES][HISTORY];
  longint       lane_written [LANES][HISTORY];
  longint       lane_words [LANES];

  hypothesis_t  hypotheses [LANES][$];
  int           resolved [LANES][RESOLVED_READS];
  longint       resolved_upto [LANES];
  longint       last_read [LANES];
  longint       last_read_cycle [LANES];
  bit           lane_reacquire [LANES];
  longint       lane_release [LANES];
  bit           slips_allowed [LANES];
  int           slips_seen [LANES];
  int           repeats_seen [LANES];

  burst_record  bursts [$];
  burst_record  grant_queue [$];
  burst_record  offering;
  int           burst_count;
  state_t       base_state;
  int           current_burst;

  tap_record    tap_out_expected [$];
  tap_record    tap_in_pending [$];
  tap_record    tap_in_sending;
  bit           tap_out_busy;
  int           tap_in_idle;
  real          tap_out_ready_rate;
  real          tap_in_valid_rate;
  longint       taps_committed_at [ONUS];
  taps_t        taps_before [ONUS];

  int           expected_missed;
  int           expected_dropped;
  int           expected_lost;
  bit           expect_slip [LANES];

  longint       valid_cycles;
  longint       measured_cycles;
  longint       measure_from;
  bit           measuring;
  int           worst_refine;
  int           worst_tap_offer;
  int           verified_lead_nine;
  int           bursts_refined;
  int           bursts_checked;
  int           words_checked;
  longint       ready_blocked_until;
  longint       close_cycle;
  int           close_id;
  bit           strict_ready;
  longint       core_released;

  // Report and count a failure
  function void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS && !stopping) begin
      stopping = 1;
      $display("BENCH FAIL too many errors, stopping");
      report();
      $finish;
    end
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    lane_clk0 = 1'b0;
    #(lane_phase[0]);
    forever #(lane_half[0]) lane_clk0 = ~lane_clk0;
  end

  initial begin
    lane_clk1 = 1'b0;
    #(lane_phase[1]);
    forever #(lane_half[1]) lane_clk1 = ~lane_clk1;
  end

  initial begin
    lane_clk2 = 1'b0;
    #(lane_phase[2]);
    forever #(lane_half[2]) lane_clk2 = ~lane_clk2;
  end

  initial begin
    lane_clk3 = 1'b0;
    #(lane_phase[3]);
    forever #(lane_half[3]) lane_clk3 = ~lane_clk3;
  end

  initial begin
    hclk = 1'b0;
    #0.25;
    forever #(hclk_half) hclk = ~hclk;
  end

  // ADC words, settled 150 ps after the forwarded clock
  task automatic drive_lane(int lane);
    word_t  word;
    longint index;
    #0.15;
    index = lane_words[lane];
    word = source.lane_word(lane, index);
    lane_history[lane][index % HISTORY] = word;
    lane_written[lane][index % HISTORY] = cycle;
    lane_words[lane] = index + 1;
    case (lane)
      0: adc_data0 = word;
      1: adc_data1 = word;
      2: adc_data2 = word;
      default: adc_data3 = word;
    endcase
  endtask

  always @(posedge lane_clk0) drive_lane(0);
  always @(posedge lane_clk1) drive_lane(1);
  always @(posedge lane_clk2) drive_lane(2);
  always @(posedge lane_clk3) drive_lane(3);

  always @(posedge hclk) hcycle++;

  // AHB-Lite master: one process performs every single transfer that is asked for
  logic        ahb_request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  logic [31:0] reply_data;
  logic        reply_error;
  bit          reply_aborted;

  // Count hclk edges since hresetn rose
  int hclk_released;

  always @(posedge hclk) begin
    if (!hresetn) hclk_released <= 0;
    else if (hclk_released < 3) hclk_released <= hclk_released + 1;
  end

  initial begin
    bit first_error_cycle;
    ahb_request = 1'b0;
    forever begin
      wait (ahb_request);

      // Start no earlier than the second edge after hresetn, where the slave's reset releases.
      // The counter is read before its update at the edge, so it holds 1 on that edge.
      if (hclk_released < 2) begin
        do @(posedge hclk); while (hclk_released < 1);
      end

      reply_error = 1'b0;
      reply_aborted = 0;
      reply_data = '0;
      first_error_cycle = 0;
      ahb_hsel   <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr  <= request_address;
      ahb_hwrite <= request_write;
      ahb_hsize  <= request_size;
      do @(posedge hclk); while (!ahb_hreadyout && hresetn);
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= request_write ? request_data : 32'h0;
      do begin
        @(posedge hclk);
        if (!hresetn) begin
          reply_aborted = 1;
          break;
        end
        if (ahb_hresp && !ahb_hreadyout) first_error_cycle = 1;
      end while (!ahb_hreadyout);
      if (!reply_aborted) begin
        reply_data = ahb_hrdata;
        reply_error = ahb_hresp;
        if (reply_error && !first_error_cycle) begin
          fail($sformatf("AHB ERROR at 0x%03h without its first cycle", request_address));
        end
      end
      // Drop the write data half a cycle after the data phase, so that no sampling edge can see it change
      @(negedge hclk);
      ahb_hwdata <= 32'h0;
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data,
                              output logic error, output bit aborted);
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    ahb_request = 1'b1;
    wait (!ahb_request);
    read_data = reply_data;
    error = reply_error;
    aborted = reply_aborted;
  endtask

  task automatic ahb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    bit aborted;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error, aborted);
    if (error) fail($sformatf("AHB write 0x%03h answered ERROR", address));
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data);
    logic error;
    bit aborted;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error, aborted);
    if (error) fail($sformatf("AHB read 0x%03h answered ERROR", address));
  endtask

  task automatic ahb_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h (mask 0x%08h)", what, data, address,
                     value, mask));
    end
  endtask

  task automatic hclk_wait(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic core_wait(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Write the configuration registers
  task automatic do_write_configuration(config_t cfg, bit enable);
    for (int j = 0; j < TEMPLATES; j++) begin
      ahb_write(REG_TEMPLATE + 16'(8 * j), cfg.templates[j][31:0]);
      ahb_write(REG_TEMPLATE + 16'(8 * j + 4), 32'(cfg.templates[j][44:32]));
    end
    ahb_write(REG_THRESHOLD, 32'(cfg.threshold));
    ahb_write(REG_WINDOW, 32'(cfg.window));
    ahb_write(REG_TARGET, 32'(cfg.target));
    ahb_write(REG_TAP_WAIT, 32'(cfg.tap_wait));
    for (int i = 0; i < 25; i++) begin
      ahb_write(REG_MINV + 16'(4 * i), 32'($signed(cfg.minv[i])));
    end
    ahb_write(REG_CONTROL, 32'(enable));
    cfg_written = cfg;
  endtask

  // Commit, retrying while the core answers ERROR after its reset
  task automatic do_commit_configuration();
    logic [31:0] unused;
    logic error;
    bit aborted;
    for (int attempt = 0; attempt < 8; attempt++) begin
      commit_started = 1;
      ahb_transfer(1'b1, REG_CONFIG_COMMIT, 32'h1, 3'd2, unused, error, aborted);
      if (!error && !aborted) begin
        cfg_core = cfg_written;
        store.tap_wait = longint'(cfg_core.tap_wait);
        core_configured = 1;
        $display("[%0d] configuration committed (threshold %0d, K %0d, target %0d, tap wait %0d)",
                 cycle, cfg_core.threshold, cfg_core.window + 1, cfg_core.target, cfg_core.tap_wait);
        return;
      end
      hclk_wait(16);
    end
    fail("CONFIG_COMMIT never completed");
  endtask

  function config_t build_configuration(int threshold, int k_periods, int target, int tap_wait);
    config_t cfg;
    logic fits;
    cfg.templates = source.templates();
    cfg.threshold = THRESHOLD_BITS'(threshold);
    cfg.window    = WINDOW_BITS'(k_periods - 1);
    cfg.target    = TARGET_BITS'(target);
    cfg.tap_wait  = 16'(tap_wait);
    cfg.minv      = fit_math::normal_inverse(cfg.templates, k_periods, fits);
    if (!fits) fail("normal matrix inverse does not fit 24 bits; the pattern is badly conditioned");
    return cfg;
  endfunction

  // Indirect record access
  task automatic record_command(int onu, int sram, int command, output logic error);
    logic [31:0] unused;
    bit aborted;
    ahb_write(REG_RECORD_ONU, 32'(onu));
    ahb_write(REG_RECORD_SRAM, 32'(sram));
    ahb_transfer(1'b1, REG_RECORD_CMD, 32'(command), 3'd2, unused, error, aborted);
  endtask

  task automatic do_record_read(int onu, int sram, output row_t row);
    logic [31:0] word;
    logic error;
    record_command(onu, sram, 1, error);
    if (error) fail($sformatf("record read of ONU %0d SRAM %0d answered ERROR", onu, sram));
    for (int i = 0; i < 4; i++) begin
      ahb_read(REG_RECORD_DATA + 16'(4 * i), word);
      row[32*i +: 32] = word;
    end
  endtask

  task automatic do_record_write(int onu, int sram, row_t row);
    logic error;
    for (int i = 0; i < 4; i++) begin
      ahb_write(REG_RECORD_DATA + 16'(4 * i), row[32*i +: 32]);
    end
    record_command(onu, sram, 2, error);
    if (error) fail($sformatf("record write of ONU %0d SRAM %0d answered ERROR", onu, sram));
    store.write_row(onu, sram, row);
  endtask

  task automatic do_check_record(int onu, int sram, string what);
    row_t row;
    do_record_read(onu, sram, row);
    if (row !== store.sram_row(onu, sram)) begin
      fail($sformatf("%s: ONU %0d SRAM %0d reads %h, model %h", what, onu, sram, row,
                     store.sram_row(onu, sram)));
    end
  endtask

  // Counts and sticky status, after the copy interval
  task automatic do_check_counts(string what);
    logic [31:0] status;
    hclk_wait(40);
    ahb_expect(REG_MISSED_COUNT, 32'hFFFF, 32'(expected_missed), {what, ": MISSED_COUNT"});
    ahb_expect(REG_DROPPED_COUNT, 32'hFFFF, 32'(expected_dropped), {what, ": DROPPED_COUNT"});
    ahb_expect(REG_LOST_COUNT, 32'hFFFF, 32'(expected_lost), {what, ": LOST_COUNT"});
    ahb_read(REG_STATUS, status);
    if (status[8] !== (expected_missed > 0)) fail($sformatf("%s: STATUS.MISSED %0b", what, status[8]));
    if (status[9] !== (expected_dropped > 0)) fail($sformatf("%s: STATUS.DROPPED %0b", what, status[9]));
    if (status[10] !== (expected_lost > 0)) fail($sformatf("%s: STATUS.LOST %0b", what, status[10]));
    for (int lane = 0; lane < LANES; lane++) begin
      if (status[4 + lane] !== expect_slip[lane]) begin
        fail($sformatf("%s: STATUS.SLIP of lane %0d is %0b", what, lane, status[4 + lane]));
      end
    end
    $display("[%0d] %s: counts missed %0d dropped %0d lost %0d, status 0x%03h", cycle, what,
             expected_missed, expected_dropped, expected_lost, status[10:0]);
  endtask

  // Register-level operations run in one process, so that each is built once
  typedef enum int {
    OP_WRITE_CONFIGURATION,
    OP_COMMIT_CONFIGURATION,
    OP_RECORD_READ,
    OP_RECORD_WRITE,
    OP_CHECK_RECORD,
    OP_CHECK_COUNTS,
    OP_WAIT_STORE_READY,
    OP_MAKE_CONFIGURATION
  } operation_t;

  bit          operation_pending;
  operation_t  operation;
  config_t     operation_cfg;
  bit          operation_enable;
  int          operation_onu;
  int          operation_sram;
  row_t        operation_row;
  string       operation_text;

  initial begin
    operation_pending = 0;
    forever begin
      wait (operation_pending);
      case (operation)
        OP_WRITE_CONFIGURATION: do_write_configuration(operation_cfg, operation_enable);
        OP_COMMIT_CONFIGURATION: do_commit_configuration();
        OP_RECORD_READ: do_record_read(operation_onu, operation_sram, operation_row);
        OP_RECORD_WRITE: do_record_write(operation_onu, operation_sram, operation_row);
        OP_CHECK_RECORD: do_check_record(operation_onu, operation_sram, operation_text);
        OP_CHECK_COUNTS: do_check_counts(operation_text);
        OP_MAKE_CONFIGURATION: operation_cfg = build_configuration(operation_onu, operation_sram,
                                                                    int'(operation_row[31:0]),
                                                                    int'(operation_row[63:32]));
        default: do_wait_store_ready();
      endcase
      operation_pending = 0;
    end
  end

  task automatic run_operation(operation_t op);
    operation = op;
    operation_pending = 1;
    wait (!operation_pending);
  endtask

  task automatic write_configuration(config_t cfg, bit enable);
    operation_cfg = cfg;
    operation_enable = enable;
    run_operation(OP_WRITE_CONFIGURATION);
  endtask

  task automatic commit_configuration();
    run_operation(OP_COMMIT_CONFIGURATION);
  endtask

  task automatic record_read(int onu, int sram, output row_t row);
    operation_onu = onu;
    operation_sram = sram;
    run_operation(OP_RECORD_READ);
    row = operation_row;
  endtask

  task automatic record_write(int onu, int sram, row_t row);
    operation_onu = onu;
    operation_sram = sram;
    operation_row = row;
    run_operation(OP_RECORD_WRITE);
  endtask

  task automatic check_record(int onu, int sram, string what);
    operation_onu = onu;
    operation_sram = sram;
    operation_text = what;
    run_operation(OP_CHECK_RECORD);
  endtask

  task automatic check_counts(string what);
    operation_text = what;
    run_operation(OP_CHECK_COUNTS);
  endtask

  task automatic wait_store_ready();
    run_operation(OP_WAIT_STORE_READY);
  endtask

  task automatic make_configuration(int threshold, int k_periods, int target, int tap_wait,
                                    output config_t cfg);
    operation_onu = threshold;
    operation_sram = k_periods;
    operation_row = {64'h0, 32'(tap_wait), 32'(target)};
    run_operation(OP_MAKE_CONFIGURATION);
    cfg = operation_cfg;
  endtask

  // Prediction of one lane word from three read indices
  function automatic word_t read_word(int lane, int index);
    if (index < 0) return '0;
    return lane_history[lane][index % HISTORY];
  endfunction

  function automatic logic [SAMPLES-1:0] predict_lane(int lane, hypothesis_t h, state_t st,
                                                      word_t observed_i, output word_t predicted);
    word_t raw_words [3];
    int    indices [3];
    logic [SAMPLES-1:0] known;
    int source_position;
    int skew;
    logic signed [7:0] raw;
    logic signed [7:0] corrected;
    indices[0] = h.r2;
    indices[1] = h.r1;
    indices[2] = h.r0;
    for (int i = 0; i < 3; i++) raw_words[i] = read_word(lane, indices[i]);
    skew = int'(st.skew[lane]);
    for (int k = 0; k < SAMPLES; k++) begin
      source_position = 64 + k - skew;
      known[k] = indices[source_position / 32] != UNKNOWN_WORD;
      raw = sample_of(raw_words[source_position / 32], source_position % 32);
      corrected = correct_sample(raw, st.dc[lane], st.gain[lane]);
      if (lane % 2 == 1) begin
        corrected = quad_sample(sample_of(observed_i, k), corrected, st.quad[lane / 2]);
      end
      predicted[8*k +: 8] = corrected;
    end
    return known;
  endfunction

  // Active coefficients for a read cycle and option
  function automatic burst_record burst_at(longint read_cycle);
    burst_record found;
    found = null;
    foreach (bursts[i]) begin
      if (!bursts[i].lead_missed && !bursts[i].abandoned && bursts[i].accepted >= 0 &&
          bursts[i].swap_read <= read_cycle) begin
        found = bursts[i];
      end
    end
    return found;
  endfunction

  function automatic state_t state_for(burst_record burst, longint read_cycle, int option);
    if (burst == null) return base_state;
    if (!burst.seeds_known) begin
      burst.seeds = store.recall_seeds(burst.onu, burst.use_defaults);
      burst.seeds_known = 1;
    end
    if (option == OPTION_REFINED) return burst.refined;
    if (burst.refined_swap >= 0 && read_cycle >= burst.refined_swap) return burst.refined;
    return burst.seeds;
  endfunction

  function automatic bit refine_open(burst_record burst);
    return burst != null && burst.refined_known && burst.refined_swap < 0 && !burst.deadline_missed;
  endfunction

  // Candidate first words after a re-centre
  function automatic void acquire(int lane, longint read_cycle);
    hypothesis_t h;
    hypotheses[lane].delete();
    for (longint w = lane_words[lane] - 1; w >= 0 && w >= lane_words[lane] - 40; w--) begin
      if (lane_written[lane][w % HISTORY] <= read_cycle &&
          lane_written[lane][w % HISTORY] >= read_cycle - 16 &&
          lane_written[lane][w % HISTORY] >= lane_release[lane]) begin
        h.r0 = int'(w);
        h.r1 = UNKNOWN_WORD;
        h.r2 = UNKNOWN_WORD;
        h.r3 = UNKNOWN_WORD;
        h.option = -1;
        hypotheses[lane].push_back(h);
      end
    end
  endfunction

  // Follow every lane's read sequence and check each output word
  task automatic check_output();
    longint read_cycle;
    burst_record burst;
    bit     pending;
    hypothesis_t next [LANES][$];
    bit     match_active [LANES];
    bit     match_refined [LANES];
    word_t  observed [LANES];
    word_t  predicted;
    logic [SAMPLES-1:0] known;
    hypothesis_t h;
    hypothesis_t candidate;
    int     deltas;
    bit     ok;
    bit     any_refined_only;
    bit     any_active_only;
    bit     keep;
    state_t st;
    int     option_count;
    bit     expected_burst;

    read_cycle = cycle - STREAM_LATENCY;
    for (int lane = 0; lane < LANES; lane++) begin
      observed[lane] = eq_sample_data[WORD_BITS*lane +: WORD_BITS];
    end

    if (!eq_sample_valid) begin
      if (eq_sample_data !== '0) fail("eq_sample_data is not zero while eq_sample_valid is low");
      if (eq_sample_burst !== 1'b0) fail("eq_sample_burst high while eq_sample_valid is low");
      for (int lane = 0; lane < LANES; lane++) begin
        if (hypotheses[lane].size() > 0) begin
          last_read[lane] = resolved_upto[lane] >= 0 ? resolved[lane][resolved_upto[lane] % RESOLVED_READS] : -1;
          last_read_cycle[lane] = resolved_upto[lane];
        end
        hypotheses[lane].delete();
      end
      feed_estimators(read_cycle, 0);
      return;
    end

    if (measuring) valid_cycles++;
    words_checked++;
    burst = burst_at(read_cycle);
    pending = refine_open(burst);
    expected_burst = 0;
    foreach (bursts[i]) begin
      if (!bursts[i].lead_missed && !bursts[i].abandoned && bursts[i].accepted >= 0 &&
          bursts[i].swap_read == read_cycle) expected_burst = 1;
    end
    if (eq_sample_burst !== expected_burst) begin
      fail($sformatf("eq_sample_burst is %0b for the word read in cycle %0d, expected %0b",
                     eq_sample_burst, read_cycle, expected_burst));
    end

    // Extend every hypothesis by one read and keep the ones that match
    for (int lane = 0; lane < LANES; lane++) begin
      if (hypotheses[lane].size() == 0) acquire(lane, read_cycle);
      next[lane].delete();
      match_active[lane] = 0;
      match_refined[lane] = 0;
      option_count = pending ? 2 : 1;
      for (int i = 0; i < hypotheses[lane].size(); i++) begin
        h = hypotheses[lane][i];
        // A fresh candidate is tested as it stands before it is extended
        for (int delta = 0; delta < 3; delta++) begin
          if (h.r1 == UNKNOWN_WORD && h.r2 == UNKNOWN_WORD && h.r3 == UNKNOWN_WORD && h.option < 0) begin
            if (delta > 0) continue;
            candidate = h;
          end else begin
            candidate.r3 = h.r2;
            candidate.r2 = h.r1;
            candidate.r1 = h.r0;
            candidate.r0 = h.r0 + delta;
          end
          if (candidate.r0 >= lane_words[lane]) continue;
          for (int option = 0; option < option_count; option++) begin
            st = state_for(burst, read_cycle, option);
            known = predict_lane(lane, candidate, st, observed[lane & ~1], predicted);
            ok = 1;
            for (int k = 0; k < SAMPLES; k++) begin
              if (known[k] && predicted[8*k +: 8] !== observed[lane][8*k +: 8]) ok = 0;
            end
            if (ok) begin
              candidate.option = option;
              next[lane].push_back(candidate);
              if (option == OPTION_REFINED) match_refined[lane] = 1;
              else match_active[lane] = 1;
            end
          end
        end
      end
    end

    // Decide the refined swap, which must fall on one word on all lanes
    if (pending) begin
      any_refined_only = 0;
      any_active_only = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (match_refined[lane] && !match_active[lane]) any_refined_only = 1;
        if (match_active[lane] && !match_refined[lane]) any_active_only = 1;
      end
      if (any_refined_only && any_active_only) begin
        fail($sformatf("refined swap not at one word boundary (read cycle %0d)", read_cycle));
      end
      if (any_refined_only) begin
        burst.refined_swap = read_cycle;
        refined_swap_seen(burst);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < next[lane].size(); i++) begin
          keep = any_refined_only ? next[lane][i].option == OPTION_REFINED
               : any_active_only ? next[lane][i].option == OPTION_ACTIVE : 1;
          if (!keep) begin
            next[lane].delete(i);
            i--;
          end
        end
      end
    end

    // Report lanes that no hypothesis explains
    for (int lane = 0; lane < LANES; lane++) begin
      dedupe(next[lane]);
      if (next[lane].size() == 0) begin
        report_mismatch(lane, read_cycle, burst, observed[lane], observed[lane & ~1]);
        lane_release[lane] = 0;
      end
      hypotheses[lane] = next[lane];
    end

    // A seeded first word of a grant with exactly 9 cycles of lead left
    if (expected_burst && burst != null && burst.remaining == 9 && next[0].size() > 0 &&
        next[1].size() > 0 && next[2].size() > 0 && next[3].size() > 0) begin
      verified_lead_nine = 9;
      $display("[%0d] burst %0d: seeds in effect with 9 cycles of lead", cycle, burst.id);
    end

    resolve(read_cycle);
    feed_estimators(read_cycle, 1);
  endtask

  function automatic void dedupe(ref hypothesis_t list [$]);
    for (int i = 0; i < list.size(); i++) begin
      for (int j = i + 1; j < list.size(); j++) begin
        if (list[j].r0 == list[i].r0 && list[j].r1 == list[i].r1 &&
            list[j].r2 == list[i].r2 && list[j].r3 == list[i].r3) begin
          list.delete(j);
          j--;
        end
      end
    end
  endfunction

  function automatic void report_mismatch(int lane, longint read_cycle, burst_record burst,
                                          word_t observed, word_t observed_i);
    hypothesis_t h;
    word_t predicted;
    logic [SAMPLES-1:0] known;
    state_t st;
    string detail;
    h.r0 = resolved_upto[lane] >= 0 ? resolved[lane][resolved_upto[lane] % RESOLVED_READS] + RESOLVE_DEPTH + 1 : -2;
    h.r1 = h.r0 - 1;
    h.r2 = h.r0 - 2;
    h.r3 = h.r0 - 3;
    h.option = 0;
    st = state_for(burst, read_cycle, OPTION_ACTIVE);
    known = predict_lane(lane, h, st, observed_i, predicted);
    detail = "";
    for (int k = 0; k < SAMPLES; k++) begin
      if (known[k] && predicted[8*k +: 8] !== observed[8*k +: 8]) begin
        detail = $sformatf("sample %0d is %0d, expected %0d", k, $signed(observed[8*k +: 8]),
                           $signed(predicted[8*k +: 8]));
        break;
      end
    end
    fail($sformatf("eq_sample_data lane %0d, word read in cycle %0d: no read order explains it (dc %0d gain %0d skew %0d quad %0d, burst %0d); %s",
                   lane, read_cycle, $signed(st.dc[lane]), st.gain[lane], st.skew[lane],
                   $signed(st.quad[lane / 2]), burst == null ? -1 : burst.id, detail));
  endfunction

  // Settle read cycles that every hypothesis agrees on, and check the order
  function automatic void resolve(longint read_cycle);
    int agreed;
    int previous;
    longint settled;
    settled = read_cycle - RESOLVE_DEPTH;
    for (int lane = 0; lane < LANES; lane++) begin
      if (hypotheses[lane].size() == 0) continue;
      agreed = hypotheses[lane][0].r3;
      for (int i = 0; i < hypotheses[lane].size(); i++) begin
        if (hypotheses[lane][i].r3 != agreed) agreed = UNKNOWN_WORD;
      end
      if (agreed == UNKNOWN_WORD) continue;
      previous = resolved_upto[lane] == settled - 1 ? resolved[lane][(settled - 1) % RESOLVED_READS] : UNKNOWN_WORD;
      resolved[lane][settled % RESOLVED_READS] = agreed;
      if (previous >= 0 && agreed >= 0 && agreed != previous + 1) begin
        if (!slips_allowed[lane]) begin
          fail($sformatf("lane %0d read word %0d after word %0d without a clock drift", lane, agreed,
                         previous));
        end else if (agreed == previous) begin
          repeats_seen[lane]++;
          slips_seen[lane]++;
        end else begin
          slips_seen[lane]++;
        end
        if (agreed != previous && agreed != previous + 2) begin
          fail($sformatf("lane %0d jumped from word %0d to %0d", lane, previous, agreed));
        end
        if (agreed == previous || agreed == previous + 2) begin
          $display("[%0d] lane %0d slipped: word %0d after %0d", cycle, lane, agreed, previous);
        end
      end
      if (previous == UNKNOWN_WORD && resolved_upto[lane] != settled - 1 && agreed >= 0) begin
        if (!lane_reacquire[lane] && last_read_cycle[lane] >= 0 && last_read[lane] >= 0 &&
            !slips_allowed[lane] &&
            agreed != last_read[lane] + (settled - last_read_cycle[lane])) begin
          fail($sformatf("lane %0d resumed at word %0d, expected %0d after the gap", lane, agreed,
                         last_read[lane] + (settled - last_read_cycle[lane])));
        end
        lane_reacquire[lane] = 0;
        $display("[%0d] lane %0d aligned: word %0d read in cycle %0d (written in cycle %0d)", cycle,
                 lane, agreed, settled, lane_written[lane][agreed % HISTORY]);
      end
      resolved_upto[lane] = settled;
    end
  endfunction

  // Run the lane estimators on settled words
  task automatic feed_estimators(longint read_cycle, bit valid);
    longint settled;
    word_t  raw;
    word_t  corrected;
    word_t  window_words [3];
    burst_record burst;
    state_t st;
    bit     all_known;
    int     taken_before;
    int     attempts_before;
    settled = read_cycle - RESOLVE_DEPTH;
    burst = burst_at(settled);
    if (burst == null || burst.closed || burst.undetermined) return;

    if (settled == burst.swap_read) begin
      for (int lane = 0; lane < LANES; lane++) search[lane].open_search(cfg_core);
      burst.threshold = int'(cfg_core.threshold);
    end
    if (settled < burst.swap_read) return;

    all_known = valid;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 3; i++) begin
        if (resolved_upto[lane] < settled ||
            resolved[lane][(settled - 2 + i) % RESOLVED_READS] == UNKNOWN_WORD) all_known = 0;
      end
    end
    if (!all_known) begin
      burst.undetermined = 1;
      $display("[%0d] burst %0d: stream not followed during its search, estimator left out", cycle,
               burst.id);
      return;
    end

    // Deadline: every lane must have reversed
    if (settled == burst.swap_read + burst.search) begin
      close_burst(burst);
      return;
    end

    st = state_for(burst, settled, OPTION_ACTIVE);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 3; i++) begin
        window_words[i] = read_word(lane, resolved[lane][(settled - 2 + i) % RESOLVED_READS]);
      end
      raw = deskew_word(window_words[0], window_words[1], window_words[2], int'(st.skew[lane]));
      corrected = correct_word(raw, st.dc[lane], st.gain[lane]);

      // Correlations are valid from the third word taken
      taken_before = search[lane].words_taken;
      attempts_before = search[lane].attempts;
      search[lane].take_word(settled, raw, corrected);
      if (burst.tx != null) begin
        note_periods(burst, lane, settled, int'(st.skew[lane]), taken_before >= 2);
      end
      if (search[lane].decided && !burst.decision_seen[lane]) begin
        burst.decision_seen[lane] = 1;
        burst.decision_energy[lane] = search[lane].energy;
        burst.decision_shift[lane] = search[lane].probe_shift;
        burst.decision_accepted[lane] = search[lane].accepted;
      end
      if (search[lane].attempts != attempts_before) begin
        $display("[%0d] burst %0d lane %0d: anchor word read in cycle %0d (attempt %0d)", cycle, burst.id, lane,
                 settled, search[lane].attempts);
      end
      if (search[lane].ended_cycle == settled) begin
        $display("[%0d] burst %0d lane %0d: no reversal after the anchor word read in cycle %0d (share %0.3f, S %0d %0d %0d)",
                 cycle, burst.id, lane, search[lane].dropped_anchor_word, search[lane].dropped_share,
                 search[lane].dropped_turns[0], search[lane].dropped_turns[1], search[lane].dropped_turns[2]);
      end
      if (search[lane].reversal_cycle == settled) begin
        burst.positions[lane] = POS_BITS'(search[lane].n_rev);
        if (settled > burst.reversal_latest) burst.reversal_latest = settled;
        burst.reversal_known[lane] = 1;

        // Map the reversal through the read cycle of its own word
        if (burst.tx != null) begin
          burst.reversal_error[lane] = sent_sample(lane, search[lane].n_rev / 32, search[lane].n_rev,
                                                   int'(st.skew[lane]))
                                     - (burst.tx.start + burst.tx.reversal_offset());
        end
        $display("[%0d] burst %0d lane %0d: detected at n %0d (metric %0d), anchor word read in cycle %0d, rotation %0d (share %0.3f), reversal at n %0d",
                 cycle, burst.id, lane, search[lane].n_det, search[lane].metric_det, search[lane].anchor_word,
                 search[lane].rotation, search[lane].share(), search[lane].n_rev);
      end
    end

    if (!burst.refined_known && search[0].window_done && search[1].window_done &&
        search[2].window_done && search[3].window_done) begin
      solve_model(burst);
    end
  endtask

  // Metric and sign test at the ends of the leading and inverted periods of a lane
  function automatic void note_periods(burst_record burst, int lane, longint settled, int skew, bit valid);
    longint n;
    longint offset;
    int     period;
    for (int k = 0; k < SAMPLES; k++) begin
      n = 32 * settled + k;
      offset = sent_sample(lane, settled, n, skew) - burst.tx.start - (CORRELATOR_TAPS - 1);
      if (offset < 0 || offset % CORRELATOR_TAPS != 0) continue;
      period = int'(offset / CORRELATOR_TAPS);
      if (period > burst.tx.lead_periods || period >= PERIOD_NOTES) continue;
      burst.period_seen[lane][period] = 1;
      burst.period_valid[lane][period] = valid;
      burst.period_metric[lane][period] = search[lane].metric_at(n);
      burst.period_turn[lane][period] = search[lane].neighbour_product(n);
    end
  endfunction

  // Transmitted sample at position n of a lane's deskewed stream, in the word read in cycle settled
  function automatic longint sent_sample(int lane, longint settled, longint n, int skew);
    return 32 * longint'(resolved[lane][settled % RESOLVED_READS]) + (n - 32 * settled) - skew - source.lane_skew[lane];
  endfunction

  function automatic void solve_model(burst_record burst);
    sums_t sums;
    burst.window_end = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      sums[lane] = search[lane].sums();
      if (search[lane].window_end_cycle > burst.window_end) burst.window_end = search[lane].window_end_cycle;
    end
    burst.refined = solve_burst(cfg_core, sums, burst.seeds, burst.positions);
    burst.refined_known = 1;
    $display("[%0d] burst %0d: last reversal reported in cycle %0d, %0d cycles before the deadline", cycle,
             burst.id, burst.reversal_latest, burst.swap_read + burst.search - burst.reversal_latest);
    store.write_row(burst.onu, 0, pack_state(burst.refined));
    $display("[%0d] burst %0d: model refined dc %0d %0d %0d %0d gain %0d %0d %0d %0d skew %0d %0d %0d %0d quad %0d %0d",
             cycle, burst.id, $signed(burst.refined.dc[0]), $signed(burst.refined.dc[1]),
             $signed(burst.refined.dc[2]), $signed(burst.refined.dc[3]), burst.refined.gain[0],
             burst.refined.gain[1], burst.refined.gain[2], burst.refined.gain[3],
             burst.refined.skew[0], burst.refined.skew[1], burst.refined.skew[2], burst.refined.skew[3],
             $signed(burst.refined.quad[0]), $signed(burst.refined.quad[1]));
  endfunction

  // Close a burst at its deadline
  // A report within REPORT_MARGIN cycles of the deadline, on either side, cannot be
  // predicted, because the burst control's own count of the deadline is not modelled.
  function automatic void close_burst(burst_record burst);
    bit all_reversed;
    longint deadline;
    deadline = burst.swap_read + burst.search;
    all_reversed = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!search[lane].reversed) all_reversed = 0;
      if (!search[lane].reversed && search[lane].report_due >= 0 &&
          search[lane].report_due <= deadline + REPORT_MARGIN) begin
        fail($sformatf("burst %0d lane %0d reports its reversal in cycle %0d, too close to its deadline %0d to predict",
                       burst.id, lane, search[lane].report_due, deadline));
      end
      search[lane].close_search();
    end
    if (all_reversed && !(search[0].window_done && search[1].window_done && search[2].window_done &&
                          search[3].window_done)) begin
      fail($sformatf("burst %0d: its search ends before the estimation window", burst.id));
    end
    if (all_reversed && burst.reversal_latest > deadline - REPORT_MARGIN) begin
      fail($sformatf("burst %0d reversed too close to its deadline to predict", burst.id));
    end
    if (!all_reversed) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (search[lane].reversed) continue;
        if (!search[lane].detected) begin
          $display("[%0d] burst %0d lane %0d: not detected by the deadline (%0d attempts without a reversal)", cycle, burst.id,
                   lane, search[lane].restarts);
        end else begin
          $display("[%0d] burst %0d lane %0d: detected at n %0d (metric %0d), anchor word %0s, no report by the deadline (%0d attempts without a reversal)",
                   cycle, burst.id, lane, search[lane].n_det, search[lane].metric_det,
                   search[lane].anchored ? $sformatf("read in cycle %0d", search[lane].anchor_word) : "not found",
                   search[lane].restarts);
        end
      end
      burst.deadline_missed = 1;
      burst.closed = 1;
      burst.returns_taps = 0;
      expected_missed++;
      store.write_row(burst.onu, 0, pack_state(default_state()));
      $display("[%0d] burst %0d (ONU %0d) missed at its deadline, read cycle %0d", cycle, burst.id,
               burst.onu, burst.swap_read + burst.search);
      check_after_close(burst, burst.swap_read + burst.search, 2);
    end
  endfunction

  // The next grant may not come before the shadows are free, and a waiting one must
  // be taken soon after. The deadline of a missed burst is known to within two cycles.
  function automatic void check_after_close(burst_record burst, longint free_cycle, int slack);
    foreach (bursts[i]) begin
      if (bursts[i].id > burst.id && bursts[i].accepted >= 0 && !bursts[i].abandoned) begin
        if (bursts[i].accepted < free_cycle - slack) begin
          fail($sformatf("grant of burst %0d accepted in cycle %0d while burst %0d held the shadows until %0d",
                         bursts[i].id, bursts[i].accepted, burst.id, free_cycle - 1));
        end
      end
    end
    if (strict_ready) begin
      foreach (bursts[i]) begin
        if (bursts[i].id > burst.id && bursts[i].accepted > free_cycle + 8 &&
            bursts[i].offered <= free_cycle) begin
          fail($sformatf("grant of burst %0d waited until cycle %0d, the shadows were free from %0d",
                         bursts[i].id, bursts[i].accepted, free_cycle));
        end
      end
      if (offering != null && offering.offered >= 0 && offering.offered <= free_cycle) begin
        fail($sformatf("grant of burst %0d still waits, the shadows were free from %0d", offering.id,
                       free_cycle));
      end
    end
    close_cycle = free_cycle;
    close_id = burst.id;
  endfunction

  function automatic void refined_swap_seen(burst_record burst);
    int latency;
    latency = int'(burst.refined_swap - burst.window_end);
    burst.closed = 1;
    bursts_refined++;
    if (latency > worst_refine) worst_refine = latency;
    $display("[%0d] burst %0d: refined swap on the word read in cycle %0d, %0d cycles after the window",
             cycle, burst.id, burst.refined_swap, latency);
    if (latency > 48) fail($sformatf("burst %0d refine latency %0d cycles", burst.id, latency));
    check_after_close(burst, burst.refined_swap - 1, 0);
  endfunction

  // MAC grants
  task automatic drive_grant();
    burst_record b;
    int untaken;
    if (mac_grant_valid && mac_grant_ready && offering != null) begin
      b = offering;
      untaken = 0;
      foreach (tap_out_expected[i]) untaken += TAP_BEATS - tap_out_expected[i].beat;
      if (untaken > 2) fail($sformatf("grant %0d accepted with %0d seed beats still to be taken", b.id, untaken));
      b.accepted = cycle;
      b.remaining = remaining_lead(b.grant, cycle - b.offered);
      b.lead_missed = grant_missed(b.grant, cycle - b.offered);
      b.swap_read = seed_swap_cycle(b.grant, cycle, cycle - b.offered);
      offering = null;
      bursts.push_back(b);
      if (b.lead_missed) begin
        expected_missed++;
        $display("[%0d] grant %0d (ONU %0d) accepted with %0d cycles of lead left: missed", cycle, b.id,
                 b.onu, b.remaining);
      end else begin
        $display("[%0d] grant %0d (ONU %0d) accepted after waiting %0d, lead left %0d, burst read from %0d",
                 cycle, b.id, b.onu, cycle - b.offered, b.remaining, b.swap_read);
        expect_seed_taps(b);
        if (b.returns_taps) schedule_taps(b);
      end
    end
    if (offering == null && grant_queue.size() > 0 && cycle + 1 >= grant_queue[0].offer_at &&
        (!grant_queue[0].wait_for_ready || mac_grant_ready)) begin
      // Count the lead from the cycle the grant is really offered, so that it still
      // points at its planned burst when an earlier grant held the port
      offering = grant_queue.pop_front();
      offering.offered = cycle + 1;
      offering.lead = offering.swap_read > offering.offered ? int'(offering.swap_read - offering.offered) : 0;
      offering.grant[23:8] = 16'(offering.lead);
    end
    if (offering != null) begin
      mac_grant_valid <= 1'b1;
      mac_grant_data  <= offering.grant;
    end else begin
      mac_grant_valid <= 1'b0;
      mac_grant_data  <= {$urandom, $urandom};
    end
  endtask

  // Seed record expected on eq_tap_out
  function automatic void expect_seed_taps(burst_record b);
    tap_record r;
    r = new();
    r.onu = b.onu;
    r.taps = store.tap_rows[b.onu];
    r.has_alternative = 0;
    if (taps_committed_at[b.onu] >= 0 && taps_committed_at[b.onu] > b.accepted - 16) begin
      r.alternative = taps_before[b.onu];
      r.has_alternative = 1;
    end
    r.accepted = b.accepted;
    r.beat = 0;
    r.burst = b;
    tap_out_expected.push_back(r);
  endfunction

  function automatic void schedule_taps(burst_record b);
    tap_record r;
    r = new();
    r.onu = b.onu;
    for (int i = 0; i < TAP_BITS / 32; i++) r.taps[32*i +: 32] = random.next();
    b.converged = r.taps;
    r.start = b.swap_read + b.length + b.tap_delay;
    r.beat = 0;
    r.burst = b;
    tap_in_pending.push_back(r);
  endfunction

  // Seed taps out: every beat against the recalled record
  task automatic check_tap_out();
    tap_record r;
    if (tap_out_expected.size() > 0) begin
      r = tap_out_expected[0];
      if (r.beat == 0 && !tap_out_busy) begin
        if (cycle == r.accepted + 4 && !eq_tap_out_valid) begin
          fail($sformatf("first seed beat of ONU %0d not offered 4 cycles after acceptance", r.onu));
        end
        if (eq_tap_out_valid && cycle - r.accepted > worst_tap_offer) worst_tap_offer = int'(cycle - r.accepted);
        if (eq_tap_out_valid && cycle < r.accepted + 4) begin
          fail($sformatf("seed beat of ONU %0d offered %0d cycles after acceptance", r.onu, cycle - r.accepted));
        end
      end
      if (eq_tap_out_valid) tap_out_busy = 1;
    end
    if (eq_tap_out_valid && eq_tap_out_ready) begin
      if (tap_out_expected.size() == 0) begin
        fail("seed beat offered with no recall outstanding");
      end else begin
        r = tap_out_expected[0];
        if (eq_tap_out_onu !== 8'(r.onu)) begin
          fail($sformatf("seed beat %0d carries ONU %0d, expected %0d", r.beat, eq_tap_out_onu, r.onu));
        end
        if (eq_tap_out_data !== r.taps[TAP_BEAT_BITS*r.beat +: TAP_BEAT_BITS] &&
            !(r.has_alternative && eq_tap_out_data === r.alternative[TAP_BEAT_BITS*r.beat +: TAP_BEAT_BITS])) begin
          fail($sformatf("seed beat %0d of ONU %0d is %h, expected %h", r.beat, r.onu, eq_tap_out_data,
                         r.taps[TAP_BEAT_BITS*r.beat +: TAP_BEAT_BITS]));
        end
        if (r.has_alternative && r.beat == 0) begin
          r.has_alternative = 0;
          if (eq_tap_out_data === r.alternative[0 +: TAP_BEAT_BITS] &&
              eq_tap_out_data !== r.taps[0 +: TAP_BEAT_BITS]) r.taps = r.alternative;
        end
        r.beat++;
        if (r.beat == TAP_BEATS) begin
          void'(tap_out_expected.pop_front());
          tap_out_busy = 0;
        end
      end
    end else if (tap_out_busy && !eq_tap_out_valid && core_rst_n) begin
      fail("eq_tap_out_valid dropped inside a record");
    end
    eq_tap_out_ready <= random.uniform() < tap_out_ready_rate;
  endtask

  // Converged taps in, with random gaps
  task automatic drive_tap_in();
    tap_record r;
    record_outcome_t outcome;
    if (eq_tap_in_valid && eq_tap_in_ready && tap_in_sending != null) begin
      r = tap_in_sending;
      r.beat++;
      if (r.beat == TAP_BEATS) begin
        taps_before[r.onu] = store.tap_rows[r.onu];
        outcome = store.record_in(r.onu, r.taps, cycle, 12);
        case (outcome)
          RECORD_COMMITTED: begin
            taps_committed_at[r.onu] = cycle;
            $display("[%0d] tap record of ONU %0d in: committed", cycle, r.onu);
          end
          RECORD_TOO_CLOSE: fail($sformatf("tap record of ONU %0d came too close to a deadline to predict", r.onu));
          default: begin
            expected_dropped++;
            $display("[%0d] tap record of ONU %0d in: dropped", cycle, r.onu);
          end
        endcase
        tap_in_sending = null;
      end
    end
    if (tap_in_sending == null && tap_in_pending.size() > 0 && cycle + 1 >= tap_in_pending[0].start) begin
      tap_in_sending = tap_in_pending.pop_front();
      if (tap_in_sending.burst != null && !tap_in_sending.burst.returns_taps) tap_in_sending = null;
    end
    // The inbound stage takes beats whenever it has been idle
    if (eq_tap_in_valid) tap_in_idle = 0;
    else if (tap_in_idle < 8) tap_in_idle++;
    if (core_configured && tap_in_idle >= 4 && eq_tap_in_ready !== 1'b1) begin
      fail($sformatf("eq_tap_in_ready is %b after %0d idle cycles", eq_tap_in_ready, tap_in_idle));
    end

    // Hold an offered beat until it is taken
    if (tap_in_sending != null) begin
      if (!(eq_tap_in_valid && !eq_tap_in_ready)) begin
        eq_tap_in_valid <= random.uniform() < tap_in_valid_rate;
      end
      eq_tap_in_onu  <= 8'(tap_in_sending.onu);
      eq_tap_in_data <= tap_in_sending.taps[TAP_BEAT_BITS*tap_in_sending.beat +: TAP_BEAT_BITS];
    end else begin
      eq_tap_in_valid <= 1'b0;
    end
  endtask

  // Model bookkeeping per core cycle
  task automatic model_cycle();
    int lost_before;
    foreach (bursts[i]) begin
      if (!bursts[i].lead_missed && !bursts[i].abandoned && !bursts[i].deadline_missed &&
          bursts[i].accepted >= 0 && bursts[i].swap_read + bursts[i].length == cycle) begin
        store.burst_end(bursts[i].onu, cycle);
      end
    end
    lost_before = store.lost;
    store.tick(cycle);
    expected_lost += store.lost - lost_before;
  endtask

  // Ports held low during core reset
  longint core_reset_edges;
  real    core_reset_fell;
  real    reset_lead;

  task automatic check_reset_ports(bit mac, bit equalizer);
    string edge_text;
    edge_text = core_reset_edges == 1 ? $sformatf(" at its first edge (%0.3f ns after core_rst_n)", reset_lead)
                                      : "";
    if (mac && mac_grant_ready !== 1'b0) begin
      fail($sformatf("mac_grant_ready is %b during core reset%s", mac_grant_ready, edge_text));
    end
    if (equalizer) begin
      if (eq_tap_in_ready !== 1'b0) fail($sformatf("eq_tap_in_ready is %b during core reset%s", eq_tap_in_ready, edge_text));
      if (eq_tap_out_valid !== 1'b0) fail($sformatf("eq_tap_out_valid is %b during core reset%s", eq_tap_out_valid, edge_text));
      if (eq_sample_valid !== 1'b0) fail($sformatf("eq_sample_valid is %b during core reset%s", eq_sample_valid, edge_text));
      if (eq_sample_burst !== 1'b0) fail($sformatf("eq_sample_burst is %b during core reset%s", eq_sample_burst, edge_text));
    end
  endtask

  // No control output may be unknown once the resets have ended
  task automatic check_known_controls();
    if ($isunknown({mac_grant_ready, eq_tap_in_ready, eq_tap_out_valid, eq_sample_valid, eq_sample_burst,
                    ahb_hreadyout, ahb_hresp, scan_out})) begin
      fail($sformatf("control outputs unknown after the resets: ready %b tap_in_ready %b tap_out_valid %b sample_valid %b burst %b hreadyout %b hresp %b scan_out %h",
                     mac_grant_ready, eq_tap_in_ready, eq_tap_out_valid, eq_sample_valid, eq_sample_burst,
                     ahb_hreadyout, ahb_hresp, scan_out));
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;
    // The power-up reset starts from an unknown state, so it is judged when it ends.
    // The first edge of a core reset is judged for mac_grant_ready when the reset met
    // its lead, and the equalizer ports from the second edge on.
    reset_lead = $realtime - core_reset_fell;
    if (!core_rst_n) begin
      core_reset_edges++;
      if (powered) begin
        if (core_reset_edges >= 2) check_reset_ports(1, 1);
        else check_reset_ports(reset_lead >= RESET_LEAD_MAC, 0);
      end
    end else begin
      core_reset_edges = 0;
    end
    if (!commit_started && (core_rst_n || core_reset_edges >= 2 || reset_lead >= RESET_LEAD_MAC)) begin
      if (mac_grant_ready === 1'b1) fail("mac_grant_ready high before grants are enabled");
    end
    if (core_rst_n && cycle > 4) begin
      model_cycle();
      drive_grant();
      check_tap_out();
      drive_tap_in();
      check_output();
      if (measuring) measured_cycles++;
    end
  end

  // Reset handling in the bench model
  function automatic void forget_core();
    foreach (bursts[i]) bursts[i].abandoned = 1;
    bursts.delete();
    foreach (grant_queue[i]) grant_queue[i].abandoned = 1;
    grant_queue.delete();
    offering = null;
    tap_out_expected.delete();
    tap_in_pending.delete();
    tap_in_sending = null;
    tap_out_busy = 0;
    store.clear();
    base_state = default_state();
    core_configured = 0;
    commit_started = 0;
    expected_missed = 0;
    expected_dropped = 0;
    expected_lost = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      search[lane].close_search();
      expect_slip[lane] = 0;
      lane_reacquire[lane] = 1;
    end
    for (int onu = 0; onu < ONUS; onu++) taps_committed_at[onu] = -1;
  endfunction

  // Reset pulses: asserted at once, released on a falling edge after their count
  int core_hold;
  int lane_hold [LANES];
  int ahb_hold;

  function automatic void set_lane_reset(int lane, logic value);
    case (lane)
      0: lane_rst_n0 = value;
      1: lane_rst_n1 = value;
      2: lane_rst_n2 = value;
      default: lane_rst_n3 = value;
    endcase
  endfunction

  function automatic void assert_core_reset(int cycles);
    if (core_rst_n !== 1'b0) core_reset_fell = $realtime;
    core_rst_n = 1'b0;
    core_hold = cycles;
    forget_core();
  endfunction

  function automatic void assert_lane_reset(int lane, int cycles);
    set_lane_reset(lane, 1'b0);
    lane_hold[lane] = cycles;
    lane_reacquire[lane] = 1;
  endfunction

  function automatic void assert_ahb_reset(int cycles);
    hresetn = 1'b0;
    ahb_hold = cycles;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endfunction

  always @(negedge core_clk) begin
    if (core_hold > 0) begin
      core_hold--;
      if (core_hold == 0) begin
        core_rst_n = 1'b1;
        core_released = cycle;
        for (int lane = 0; lane < LANES; lane++) lane_release[lane] = cycle;
        $display("[%0d] core reset released", cycle);
      end
    end
  end

  task automatic lane_release_edge(int lane);
    if (lane_hold[lane] > 0) begin
      lane_hold[lane]--;
      if (lane_hold[lane] == 0) begin
        set_lane_reset(lane, 1'b1);
        lane_release[lane] = cycle;
        $display("[%0d] lane %0d reset released", cycle, lane);
      end
    end
  endtask

  always @(negedge lane_clk0) lane_release_edge(0);
  always @(negedge lane_clk1) lane_release_edge(1);
  always @(negedge lane_clk2) lane_release_edge(2);
  always @(negedge lane_clk3) lane_release_edge(3);

  always @(negedge hclk) begin
    if (ahb_hold > 0) begin
      ahb_hold--;
      if (ahb_hold == 2 && ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low during hresetn");
      if (ahb_hold == 0) begin
        hresetn = 1'b1;
        $display("[%0d] AHB reset released", cycle);
      end
    end
  end

  // Resets requested from the test thread, asserted after a delay in ns
  bit  core_reset_request;
  real core_reset_delay;
  int  core_reset_length;
  bit  lane_reset_request [LANES];
  real lane_reset_delay [LANES];
  bit  ahb_reset_request;
  real ahb_reset_delay;

  initial begin
    core_reset_request = 0;
    forever begin
      wait (core_reset_request);
      #(core_reset_delay);
      assert_core_reset(core_reset_length);
      $display("[%0d] core reset asserted for %0d cycles", cycle, core_reset_length);
      core_reset_request = 0;
    end
  end

  initial begin
    lane_reset_request[0] = 0;
    forever begin
      wait (lane_reset_request[0]);
      #(lane_reset_delay[0]);
      assert_lane_reset(0, 16);
      lane_reset_request[0] = 0;
    end
  end

  initial begin
    lane_reset_request[1] = 0;
    forever begin
      wait (lane_reset_request[1]);
      #(lane_reset_delay[1]);
      assert_lane_reset(1, 16);
      lane_reset_request[1] = 0;
    end
  end

  initial begin
    lane_reset_request[2] = 0;
    forever begin
      wait (lane_reset_request[2]);
      #(lane_reset_delay[2]);
      assert_lane_reset(2, 16);
      lane_reset_request[2] = 0;
    end
  end

  initial begin
    lane_reset_request[3] = 0;
    forever begin
      wait (lane_reset_request[3]);
      #(lane_reset_delay[3]);
      assert_lane_reset(3, 16);
      lane_reset_request[3] = 0;
    end
  end

  initial begin
    ahb_reset_request = 0;
    forever begin
      wait (ahb_reset_request);
      #(ahb_reset_delay);
      assert_ahb_reset(16);
      $display("[%0d] AHB reset asserted", cycle);
      ahb_reset_request = 0;
    end
  end

  function automatic void request_core_reset(real delay, int length);
    core_reset_delay = delay;
    core_reset_length = length;
    core_reset_request = 1;
  endfunction

  function automatic void request_lane_reset(int lane, real delay);
    lane_reset_delay[lane] = delay;
    lane_reset_request[lane] = 1;
    $display("[%0d] lane %0d reset requested in %0.3f ns", cycle, lane, delay);
  endfunction

  function automatic void request_ahb_reset(real delay);
    ahb_reset_delay = delay;
    ahb_reset_request = 1;
  endfunction

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  task automatic wait_resets_released();
    @(posedge core_clk);
    while (core_hold > 0 || ahb_hold > 0 || lane_hold[0] > 0 || lane_hold[1] > 0 ||
           lane_hold[2] > 0 || lane_hold[3] > 0 || core_reset_request || ahb_reset_request ||
           lane_reset_request[0] || lane_reset_request[1] || lane_reset_request[2] ||
           lane_reset_request[3]) begin
      @(posedge core_clk);
    end
  endtask

  // Start-up: every reset at its minimum length, together
  task automatic power_up();
    @(negedge core_clk);
    assert_core_reset(16);
    for (int lane = 0; lane < LANES; lane++) assert_lane_reset(lane, 16);
    assert_ahb_reset(16);
    wait_resets_released();
    @(posedge core_clk);
    check_known_controls();
    powered = 1;
    $display("[%0d] resets released", cycle);
  endtask

  // Wait for the stream to be followed on every lane
  task automatic wait_aligned();
    int count;
    count = 0;
    while (count < 8) begin
      @(posedge core_clk);
      count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (hypotheses[lane].size() == 1 && resolved_upto[lane] >= cycle - STREAM_LATENCY - RESOLVE_DEPTH - 1) count += 2;
      end
    end
    core_wait(4);
  endtask

  // Bring-up: identity, store initialisation, configuration
  task automatic bring_up(config_t cfg);
    logic [31:0] status;
    int polls;
    ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h4241_0001, "ID in the first cycle after hresetn");
    ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h4241_0001, "ID");
    polls = 0;
    do begin
      hclk_wait(32);
      ahb_read(REG_STATUS, status);
      polls++;
    end while ((status[0] || status[1]) && polls < 40);
    if (status[0] || status[1]) fail("store initialisation never ended");
    write_configuration(cfg, 1'b1);
    commit_configuration();
    wait_aligned();
  endtask

  // Read cycle at which a lane first reads global sample m, plus the deskew
  function automatic longint lane_latency(int lane);
    longint settled;
    settled = resolved_upto[lane];
    return settled - longint'(resolved[lane][settled % RESOLVED_READS]);
  endfunction

  // Queue a burst and its grant; the preamble reaches every lane 4 words after S0
  function automatic burst_record plan_burst(longint swap_read, int onu, int length, int search_cycles,
                                             int k_periods, int lead_periods, int payload_symbols,
                                             real alpha, real theta, real amplitude, int late_words = 0);
    burst_record b;
    longint start;
    longint lane_start;
    b = new(burst_count++);
    b.onu = onu;
    b.length = length;
    b.search = search_cycles;
    b.use_defaults = 0;
    start = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_start = 32 * (swap_read + 4 - lane_latency(lane)) - source.lane_skew[lane];
      if (lane == 0 || lane_start > start) start = lane_start;
    end

    // Start at any sample of a word, so that the peaks move over every offset
    start += random.range(0, SAMPLES - 1) + SAMPLES * longint'(late_words);
    b.tx = source.add_burst(start, lead_periods, k_periods, payload_symbols, alpha, theta, amplitude);
    b.swap_read = swap_read;
    return b;
  endfunction

  // Payload symbols that fill a burst of the given length
  function automatic int payload_for(int length, int k_periods, int lead_periods);
    longint samples;
    samples = 32 * longint'(length) - 45 * preamble_length(lead_periods, k_periods) - 200;
    return samples > 0 ? int'((samples * 28) / 45) : 0;
  endfunction

  function automatic void offer_grant(burst_record b, longint offer_at, bit wait_for_ready);
    b.offer_at = offer_at;
    b.wait_for_ready = wait_for_ready;
    b.lead = int'(b.swap_read - offer_at);
    b.grant = make_grant(b.onu, b.lead, b.length, b.search, b.use_defaults);
    grant_queue.push_back(b);
  endfunction

  task automatic wait_bursts_done(int limit);
    bit busy;
    int waited;
    waited = 0;
    do begin
      core_wait(16);
      waited += 16;
      busy = grant_queue.size() > 0 || offering != null || tap_out_expected.size() > 0 ||
             tap_in_pending.size() > 0 || tap_in_sending != null;
      foreach (bursts[i]) begin
        if (!bursts[i].closed && !bursts[i].lead_missed && !bursts[i].abandoned) busy = 1;
      end
    end while (busy && waited < limit);
    if (busy) fail("bursts still open at the end of the wait");
  endtask

  // Workload: back-to-back bursts on all four lanes
  task automatic test_workload();
    burst_record b;
    longint s0;
    int onus [6];
    real alphas [6];
    real thetas [6];
    config_t cfg;
    onus = '{3, 17, 42, 17, 200, 3};
    alphas = '{0.0, 10.0, 90.0, 5.0, 80.0, 15.0};
    thetas = '{0.0, 30.0, 60.0, 120.0, 200.0, 300.0};
    source.randomize_lanes(30);
    make_configuration(560, 1, 64, 1024, cfg);
    bring_up(cfg);
    measuring = 1;
    measure_from = cycle;
    s0 = cycle + 40;
    for (int i = 0; i < 6; i++) begin
      b = plan_burst(s0, onus[i], 200, 130, 1, 6, payload_for(200, 1, 6), alphas[i], thetas[i], 56.0);
      if (i == 0) offer_grant(b, s0 - 30, 0);
      else if (i == 3) offer_grant(b, s0 - 9, 1);
      else offer_grant(b, s0 - 120, 0);
      s0 += 200;
    end
    wait_bursts_done(4000);
    measuring = 0;
    check_record(17, 0, "state of ONU 17");
    check_record(42, 0, "state of ONU 42");
    check_record(3, 0, "state of ONU 3");
    check_record(42, 5, "taps of ONU 42");
    check_counts("workload");
  endtask


  // Grant of a burst that never arrives
  function automatic burst_record plan_silent(longint swap_read, int onu, int length, int search_cycles);
    burst_record b;
    b = new(burst_count++);
    b.onu = onu;
    b.length = length;
    b.search = search_cycles;
    b.use_defaults = 0;
    b.tx = null;
    b.swap_read = swap_read;
    return b;
  endfunction

  // Back-to-back bursts with waiting grants, K = 1
  task automatic traffic(int count, longint first_s0, int spacing, int onu_base, int search_cycles);
    burst_record b;
    longint s0;
    s0 = first_s0;
    for (int i = 0; i < count; i++) begin
      b = plan_burst(s0, onu_base + i, spacing, search_cycles, 1, 6, payload_for(spacing, 1, 6),
                     real'(random.range(0, 12)), real'(random.range(0, 359)), 56.0);
      offer_grant(b, s0 - spacing + 60 > cycle + 2 ? s0 - spacing + 60 : cycle + 2, 0);
      s0 += spacing;
    end
  endtask

  function automatic row_t state_row(int dc, int gain, int skew, int quad, bit valid);
    state_t st;
    for (int lane = 0; lane < LANES; lane++) begin
      st.dc[lane] = DC_BITS'(dc);
      st.gain[lane] = GAIN_BITS'(gain);
      st.skew[lane] = SKEW_BITS'(skew);
    end
    st.quad[0] = QUAD_BITS'(quad);
    st.quad[1] = QUAD_BITS'(quad);
    st.valid = valid;
    return pack_state(st);
  endfunction

  // R1: polarization rotation and carrier phase
  task automatic test_mixing();
    burst_record b;
    longint s0;
    real alphas [3];
    real thetas [3];
    config_t cfg;
    int n;
    alphas = '{0.0, 45.0, 90.0};
    thetas = '{0.0, 35.0, 70.0};
    source.randomize_lanes(20);

    // Detect at 400: a balanced mix of the four components under the default dc
    // lowers the sign correlator's peak metric to about 700, against 2,000 to 2,500
    // for one component, while noise alone reaches 400 three periods running at one
    // phase with a probability of about 2.5e-4.
    make_configuration(400, 1, 64, 1024, cfg);
    bring_up(cfg);
    s0 = cycle + 40;
    n = 0;
    for (int a = 0; a < 3; a++) begin
      for (int t = 0; t < 3; t++) begin
        b = plan_burst(s0, 60 + n, 180, 120, 1, 6, payload_for(180, 1, 6), alphas[a], thetas[t], 60.0);
        offer_grant(b, s0 - 120, 0);
        s0 += 180;
        n++;
      end
    end
    wait_bursts_done(3000);
    foreach (bursts[i]) begin
      if (bursts[i].deadline_missed) begin
        fail($sformatf("burst %0d at alpha %0.0f theta %0.0f was not detected on every lane", bursts[i].id,
                       bursts[i].tx.alpha * 180.0 / PI, bursts[i].tx.theta * 180.0 / PI));
      end
    end
    for (int i = 0; i < 9; i += 4) check_record(60 + i, 0, "refined state");
    check_counts("mixing");
    exact_peaks();
    designed_fit();
  endtask

  // One component alone on every lane, at a threshold of its exact peak metric
  // Each polarization pair carries it with its own sign, which alternates by component.
  // Only three leading periods arrive, so a hit lost at any offset stops or delays
  // detection, and noise from the ninth period on gives a late window other sums.
  task automatic exact_peaks();
    config_t cfg;
    burst_record b;
    longint s0;
    int metric [2];
    int first_offset;
    cfg = cfg_core;

    // Clear the lane impairments
    for (int lane = 0; lane < LANES; lane++) begin
      source.lane_dc[lane] = 0.0;
      source.lane_gain[lane] = 1.0;
      source.lane_skew[lane] = 0;
    end
    source.quad_phase[0] = 0.0;
    source.quad_phase[1] = 0.0;

    // Sweep each component's peaks over the 32 offsets, three a burst, 13 apart
    // Bursts are 160 cycles apart, because a K = 1 preamble lasts about 139 words and
    // its refined swap comes about 139 cycles after S0, and the next grant needs 9
    // cycles of lead left after that.
    for (int c = 0; c < TEMPLATES; c++) begin
      metric[0] = source.peak_metric(c, 56.0, cfg.templates);
      metric[1] = source.peak_metric(c, -56.0, cfg.templates);
      cfg.threshold = 13'(metric[0] < metric[1] ? metric[0] : metric[1]);
      cfg_written = cfg;
      ahb_write(REG_THRESHOLD, 32'(cfg.threshold));
      commit_configuration();
      $display("[%0d] component %0d alone: peak metric %0d, inverted %0d", cycle, c, metric[0], metric[1]);
      s0 = cycle + 40;
      for (int i = 0; i < 11; i++) begin
        b = plan_burst(s0, 110 + c, 160, 110, 1, 6, payload_for(160, 1, 6), 0.0, 0.0, 56.0);
        b.use_defaults = 1;
        b.tx.component = c;
        for (int lane = 0; lane < LANES; lane++) b.tx.polarity[lane] = (lane / 2 + c) % 2 ? 1 : -1;
        b.tx.blank_lane = LANES;
        b.tx.blank_periods = 3;
        b.tx.quiet_periods = 8;
        first_offset = (13 * 3 * i) % SAMPLES;
        b.tx.start = SAMPLES * (b.tx.start / SAMPLES + 1)
                   + (first_offset - (4 * CORRELATOR_TAPS - 1) + 6 * SAMPLES) % SAMPLES;
        offer_grant(b, i == 0 ? s0 - 30 : s0 - 100, 0);
        s0 += 160;
      end
      wait_bursts_done(2400);
    end

    // Check that every burst detected at its peaks
    foreach (bursts[i]) begin
      if (bursts[i].tx != null && bursts[i].tx.component >= 0 && bursts[i].refined_swap < 0) begin
        fail($sformatf("burst %0d of component %0d alone was not refined", bursts[i].id, bursts[i].tx.component));
      end
    end
    check_counts("single components");
  endtask

  // Arithmetic of the designed matrix
  // Static methods are built once rather than copied into designed_fit.
  class designed_math;

    // Fit coefficient of one row, rounded and saturated as the solver does
    static function automatic longint fit_row(logic [24:0][MINV_BITS-1:0] minv, int row, longint sums [SUM_WORDS],
                                       output wide_t acc);
      acc = 0;
      for (int j = 0; j < SUM_WORDS; j++) acc += wide_t'($signed(minv[5 * row + j])) * wide_t'(sums[j]);
      return longint'(saturate_wide((acc + (wide_t'(1) <<< 27)) >>> 28, 14));
    endfunction

    // Solve a small real system by elimination
    static function automatic void solve_real(int size, real matrix [3][3], real target [3], output real result [3]);
      real factor;
      for (int col = 0; col < size; col++) begin
        for (int row = col + 1; row < size; row++) begin
          factor = matrix[row][col] / matrix[col][col];
          for (int k = col; k < size; k++) matrix[row][k] -= factor * matrix[col][k];
          target[row] -= factor * target[col];
        end
      end
      for (int row = size - 1; row >= 0; row--) begin
        result[row] = target[row];
        for (int k = row + 1; k < size; k++) result[row] -= matrix[row][k] * result[k];
        result[row] /= matrix[row][row];
      end
    endfunction

    // Row 3 entries (3,0) to (3,2), which no lane reads for its weights, that put lane 2's
    // sum exactly on the goal and keep lanes 0 and 1 rounding to zero
    // A real solution comes first. Small integer steps then make lane 2 exact.
    static function automatic bit edge_entries(logic [24:0][MINV_BITS-1:0] minv, longint sums [LANES][SUM_WORDS],
                                        wide_t goal, output longint entry [3]);
      int     lanes [3];
      wide_t  base [3];
      wide_t  acc;
      wide_t  rest;
      longint start [3];
      real    matrix [3][3];
      real    target [3];
      real    solution [3];
      bit     fits;
      lanes = '{2, 0, 1};
      for (int r = 0; r < 3; r++) begin
        base[r] = 0;
        for (int j = 0; j < SUM_WORDS; j++) base[r] += wide_t'($signed(minv[15 + j])) * wide_t'(sums[lanes[r]][j]);
        for (int k = 0; k < 3; k++) matrix[r][k] = real'(sums[lanes[r]][k]);
        target[r] = r == 0 ? real'(goal - base[0]) : -real'(base[r]);
      end
      solve_real(3, matrix, target, solution);
      for (int k = 0; k < 3; k++) start[k] = longint'(solution[k]) + longint'($signed(minv[15 + k]));
      if (sums[2][2] == 0) return 0;

      for (int step0 = -64; step0 <= 64; step0++) begin
        for (int step1 = -64; step1 <= 64; step1++) begin
          entry[0] = start[0] + step0;
          entry[1] = start[1] + step1;
          rest = goal - base[0];
          for (int k = 0; k < 2; k++) rest -= wide_t'(entry[k] - longint'($signed(minv[15 + k]))) * wide_t'(sums[2][k]);
          if (rest % sums[2][2] != 0) continue;
          entry[2] = longint'($signed(minv[17])) + longint'(rest / sums[2][2]);
          fits = 1;
          for (int k = 0; k < 3; k++) begin
            if (entry[k] >= 2 ** 23 || entry[k] < -(2 ** 23)) fits = 0;
          end
          for (int r = 0; r < 3; r++) begin
            acc = base[r];
            for (int k = 0; k < 3; k++) acc += wide_t'(entry[k] - longint'($signed(minv[15 + k]))) * wide_t'(sums[lanes[r]][k]);
            if (r == 0 && acc != goal) fits = 0;
            if (r > 0 && (acc >= (wide_t'(1) <<< 27) || acc < -(wide_t'(1) <<< 27))) fits = 0;
          end
          if (fits) return 1;
        end
      end
      return 0;
    endfunction

    // A matrix built on the known sums of one noiseless burst, so that two results sit on
    // an edge the noisy bursts never reach. Lane L carries component L alone through the
    // anchor and the probe, and from 15 periods after the inverted period a pattern in
    // the templates' span through the window. The matrix is the true inverse with row 0
    // cleared, row 1 scaled by 5/4 and entries (3,0) to (3,2) changed. The lanes read only
    // the template block on and above its diagonal, where the scale of row 1 is the one
    // change, and each lane must still decide its phase at every alignment of its probe
    // before the burst is sent. The X pair gets a = (40, 0, 0, 0) and (20, 256, 0, 0), so
    // that the Q gain search meets its bound exactly at 512. Lane 2 gets zeros, with its
    // third coefficient at most 128 below a rounding step, so that an error in the low
    // bits gives the Y pair a gain of its own.
  endclass

  task automatic designed_fit();
    config_t cfg;
    burst_record b;
    longint s0;
    longint sums [LANES][SUM_WORDS];
    longint fitted [LANES][TEMPLATES];
    logic [24:0][MINV_BITS-1:0] inverse;
    int     tail [LANES][CORRELATOR_TAPS];
    int     levels [CORRELATOR_TAPS];
    longint probe [CORRELATOR_TAPS];
    int     weights [TEMPLATES][TEMPLATES];
    int     scale;
    int     rotation;
    longint score;
    longint energy;
    int     shift;
    bit     accepted;
    int     metric;
    bit     fits;
    bit     found;
    longint entry [3];
    int     below [4];
    bit     paired [CORRELATOR_TAPS];
    wide_t  acc;
    wide_t  lane2_acc;
    cfg = cfg_core;
    below = '{64, 32, 96, 128};

    // Window patterns: 2 t_0 on lane 0, 16 t_1 + t_0 on lane 1 and a dc of 1 on lane 2
    for (int i = 0; i < CORRELATOR_TAPS; i++) begin
      tail[0][i] = 2 * template_value(cfg, 0, i);
      tail[1][i] = 16 * template_value(cfg, 1, i) + template_value(cfg, 0, i);
      tail[2][i] = 1;
      tail[3][i] = 0;
      paired[i] = 0;
    end

    // Add to lane 2 steps of +3 and -3 on pairs of phases with equal template signs.
    // They leave its sums those of the dc alone, and keep its words apart, which the
    // read order needs.
    for (int i = 0; i < CORRELATOR_TAPS; i++) begin
      for (int k = i + 1; k < CORRELATOR_TAPS && !paired[i]; k++) begin
        if (paired[k]) continue;
        if ({cfg.templates[0][i], cfg.templates[1][i], cfg.templates[2][i], cfg.templates[3][i]} !==
            {cfg.templates[0][k], cfg.templates[1][k], cfg.templates[2][k], cfg.templates[3][k]}) continue;
        tail[2][i] += 3;
        tail[2][k] -= 3;
        paired[i] = 1;
        paired[k] = 1;
      end
    end

    // Predict the window sums of each lane; lane 3 keeps its component
    cfg.threshold = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      metric = source.peak_metric(lane, 56.0, cfg.templates);
      if (metric < int'(cfg.threshold)) cfg.threshold = 13'(metric);
      if (lane == 3) source.period_levels(lane, 56.0, levels);
      else levels = tail[lane];
      for (int j = 0; j < SUM_WORDS; j++) sums[lane][j] = 32 * source.pattern_sum(levels, cfg.templates, j);
    end

    // True inverse, row 0 cleared and row 1 scaled by 5/4
    inverse = fit_math::normal_inverse(cfg.templates, 1, fits);
    cfg.minv = inverse;
    for (int j = 0; j < SUM_WORDS; j++) begin
      cfg.minv[j] = '0;
      cfg.minv[5 + j] = MINV_BITS'((longint'($signed(inverse[5 + j])) * 5) >>> 2);
      if ((longint'($signed(inverse[5 + j])) * 5) >>> 2 >= 2 ** 23) fits = 0;
    end

    // Row 3: lane 2 at most 128 below a rounding step, on a multiple of 32
    found = 0;
    foreach (below[k]) begin
      if (!found) found = designed_math::edge_entries(cfg.minv, sums, (wide_t'(1) <<< 27) - below[k], entry);
    end
    if (found) begin
      for (int k = 0; k < 3; k++) cfg.minv[15 + k] = MINV_BITS'(entry[k]);
    end

    // Check the construction against the rounding of the fit
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < TEMPLATES; j++) fitted[lane][j] = designed_math::fit_row(cfg.minv, j + 1, sums[lane], acc);
    end
    void'(designed_math::fit_row(cfg.minv, 3, sums[2], lane2_acc));
    if (!fits || !found || fitted[0][0] != 40 || fitted[0][1] != 0 || fitted[0][2] != 0 || fitted[0][3] != 0 ||
        fitted[1][0] != 20 || fitted[1][1] != 256 || fitted[1][2] != 0 || fitted[1][3] != 0 ||
        fitted[2][0] != 0 || fitted[2][1] != 0 || fitted[2][2] != 0 || fitted[2][3] != 0 ||
        lane2_acc >= (wide_t'(1) <<< 27) || lane2_acc < (wide_t'(1) <<< 27) - 128) begin
      fail($sformatf("designed matrix off its edges: inverse %0s, row 3 %0s, a0 %0d %0d %0d %0d, a1 %0d %0d %0d %0d, a2 %0d %0d %0d %0d, lane 2 acc3 %0d",
                     fits ? "fits" : "does not fit", found ? "found" : "not found", fitted[0][0], fitted[0][1],
                     fitted[0][2], fitted[0][3], fitted[1][0], fitted[1][1], fitted[1][2], fitted[1][3],
                     fitted[2][0], fitted[2][1], fitted[2][2], fitted[2][3], lane2_acc));
      return;
    end

    // Check that every lane decides its own component's phase at every alignment of its probe
    probe_weights(cfg, weights, scale);
    for (int lane = 0; lane < LANES; lane++) begin
      source.period_levels(lane, 56.0, levels);
      for (int phase = 0; phase < CORRELATOR_TAPS; phase++) begin
        for (int i = 0; i < CORRELATOR_TAPS; i++) probe[i] = 2 * levels[(i + phase) % CORRELATOR_TAPS];
        decide_probe(cfg, weights, scale, probe, energy, rotation, score, shift, accepted);
        if (rotation != phase || !accepted) begin
          fail($sformatf("designed matrix: lane %0d decides rotation %0d (%0s) for a probe at phase %0d",
                         lane, rotation, accepted ? "accepted" : "rejected", phase));
          return;
        end
      end
    end
    $display("[%0d] designed matrix: X pair a0 %0d %0d, a1 %0d %0d, lane 2 acc3 at %0d below a step, weight scale %0d",
             cycle, fitted[0][0], fitted[0][1], fitted[1][0], fitted[1][1], (wide_t'(1) <<< 27) - lane2_acc, scale);

    // Load it and send one noiseless burst with each lane on its own component
    write_configuration(cfg, 1'b1);
    commit_configuration();
    s0 = cycle + 40;
    b = plan_burst(s0, 120, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 0.0, 56.0);
    b.use_defaults = 1;
    b.tx.component = LANES;
    b.tx.quiet_periods = int'(b.tx.preamble_periods());

    // The probe ends at most 9 periods after the inverted period, and the K = 1 window
    // starts at least 22 periods after it.
    b.tx.tail_from = CORRELATOR_TAPS * (b.tx.lead_periods + 1 + 15);
    for (int lane = 0; lane < 3; lane++) begin
      b.tx.tail_lane[lane] = 1;
      b.tx.tail[lane] = tail[lane];
    end
    offer_grant(b, s0 - 30, 0);
    wait_bursts_done(1500);

    // Check that the lanes saw the predicted sums
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < SUM_WORDS; j++) begin
        if (search[lane].sums()[j] !== SUM_BITS'(sums[lane][j])) begin
          fail($sformatf("designed burst: lane %0d sum %0d is %0d, predicted %0d", lane, j,
                         $signed(search[lane].sums()[j]), sums[lane][j]));
        end
      end
    end
    check_record(120, 0, "state of the designed burst");
    check_counts("designed matrix");
  endtask

  // R2 and the cases of missed bursts, noise and defaults
  task automatic test_missed();
    burst_record b;
    longint s0;
    config_t cfg;
    source.randomize_lanes(20);
    make_configuration(900, 1, 64, 1024, cfg);
    bring_up(cfg);
    strict_ready = 1;

    // Noise alone for a long search
    s0 = cycle + 40;
    b = plan_silent(s0, 30, 1560, 1500);
    offer_grant(b, s0 - 30, 0);

    // A normal grant waiting behind it
    s0 += 1560;
    b = plan_burst(s0, 32, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 20.0, 60.0);
    offer_grant(b, s0 - 400, 0);
    wait_bursts_done(4000);
    check_record(30, 0, "state of the missed ONU 30");

    // A stored dc that hides the preamble
    record_write(31, 0, state_row(511, 128, 0, 0, 1));
    s0 = cycle + 60;
    b = plan_burst(s0, 31, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 50.0, 60.0);
    offer_grant(b, s0 - 40, 0);
    s0 += 200;
    b = plan_burst(s0, 31, 200, 130, 1, 6, payload_for(200, 1, 6), 90.0, 10.0, 60.0);
    offer_grant(b, s0 - 150, 0);

    // The defaults bit over a valid record
    s0 += 200;
    b = plan_burst(s0, 31, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 100.0, 60.0);
    b.use_defaults = 1;
    offer_grant(b, s0 - 150, 0);
    wait_bursts_done(3000);
    if (bursts.size() < 5 || !bursts[2].deadline_missed || bursts[3].deadline_missed) begin
      fail("the hidden preamble was detected or the default seeds did not detect");
    end
    check_record(31, 0, "state of ONU 31");

    // Just below the peak of one lane's component the peak phase hits in some periods
    // only, so detection, a late detection without an anchor or a miss must follow the
    // model hit for hit.
    // Each threshold sits near the peak metric of some lane for this seed's templates.
    foreach (MARGINAL_THRESHOLDS[t]) begin
      cfg.threshold = 13'(MARGINAL_THRESHOLDS[t]);
      cfg_written = cfg;
      ahb_write(REG_THRESHOLD, 32'(cfg.threshold));
      commit_configuration();
      s0 = cycle + 40;
      for (int i = 0; i < 3; i++) begin
        b = plan_burst(s0, 33, 260, 230, 1, 6, payload_for(260, 1, 6), 0.0, 0.0, 60.0);
        offer_grant(b, i == 0 ? s0 - 30 : s0 - 150, 0);
        s0 += 260;
      end
      wait_bursts_done(2000);
    end

    // Exactly three received leading periods on every lane, with the burst start swept
    // over the 32 samples of a word, so that every offset carries a peak while its hit
    // counter must not lose a period
    cfg.threshold = 13'd1000;
    cfg_written = cfg;
    ahb_write(REG_THRESHOLD, 32'(cfg.threshold));
    commit_configuration();
    s0 = cycle + 40;
    for (int i = 0; i < SAMPLES; i++) begin
      b = plan_burst(s0, 34, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 0.0, 60.0);
      b.tx.start = SAMPLES * (b.tx.start / SAMPLES + 1) + i;
      b.tx.blank_lane = LANES;
      b.tx.blank_periods = 3;
      offer_grant(b, i == 0 ? s0 - 30 : s0 - 150, 0);
      s0 += 200;
    end
    wait_bursts_done(8000);
    check_record(33, 0, "state of ONU 33");
    check_record(34, 0, "state of ONU 34");
    check_counts("missed");
  endtask

  // S3: lane skews up to 63 samples, one of a whole period, and a blanked lane
  task automatic test_skew();
    burst_record b;
    longint s0;
    config_t cfg;
    longint expected;
    longint first;
    source.randomize_lanes(0);
    source.lane_skew[0] = 0;
    source.lane_skew[1] = 45;
    source.lane_skew[2] = 63;
    source.lane_skew[3] = 17;

    // Detect above the largest sidelobe of one component (about 880) and well below
    // its peak (about 2,000), so that every lane detects on its leading periods and
    // finds its anchor in the inverted period.
    make_configuration(1000, 2, 64, 1024, cfg);
    bring_up(cfg);
    s0 = cycle + 40;
    for (int i = 0; i < 15; i++) begin
      b = plan_burst(s0, 90, 260, 230, 2, 6, payload_for(260, 2, 6), 0.0, 25.0 * i, 60.0);

      // Blank 3 of the 6 leading periods of each lane in turn, which leaves exactly the
      // three that detection needs, so that a single lost hit delays detection past
      // the inverted period and the lane finds no anchor
      if (i == 1) begin
        b.tx.blank_lane = 2;
        b.tx.blank_periods = 2;
      end else if (i >= 3) begin
        b.tx.blank_lane = (i - 3) % LANES;
        b.tx.blank_periods = 3;
      end
      offer_grant(b, s0 - 150, 0);
      s0 += 260;
    end
    wait_bursts_done(8000);
    straddle_wrap();

    // Reversals must sit where the inverted period reached each lane
    foreach (bursts[i]) begin
      if (bursts[i].refined_swap < 0) begin
        fail($sformatf("burst %0d was not refined", bursts[i].id));
        continue;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        expected = arrival(lane, bursts[i].tx.start + bursts[i].tx.reversal_offset(), bursts[i].seeds.skew[lane]);
        if (lane == 0) first = expected;
        if ($signed(POS_BITS'(bursts[i].positions[lane] - POS_BITS'(expected))) > 1 ||
            $signed(POS_BITS'(bursts[i].positions[lane] - POS_BITS'(expected))) < -1) begin
          fail($sformatf("burst %0d lane %0d reversal at %0d, the inverted period ends at %0d", bursts[i].id,
                         lane, bursts[i].positions[lane], POS_BITS'(expected)));
        end
      end
      $display("[%0d] burst %0d: skews %0d %0d %0d %0d", cycle, bursts[i].id, bursts[i].refined.skew[0],
               bursts[i].refined.skew[1], bursts[i].refined.skew[2], bursts[i].refined.skew[3]);
    end
    check_record(90, 0, "state of ONU 90");
    check_counts("skew");
  endtask

  // Lanes reversing on either side of bit 10 of the word count
  // Positions count words from 4 cycles after the core reset ends, and bit 15 of a
  // position is bit 10 of that count. With default seeds, lane 0 reverses 8 samples
  // before a multiple of 1,024 words and the later lanes after it.
  task automatic straddle_wrap();
    burst_record b;
    longint boundary;
    longint start;
    longint swap_read;
    int earliest;

    // Find the next multiple and the start that puts lane 0 just before it
    boundary = core_released + 4;
    while (boundary < cycle + 400) boundary += 1024;
    start = SAMPLES * boundary - 8 - source.lane_skew[0] - SAMPLES * lane_latency(0) - (CORRELATOR_TAPS * 7 - 1);
    earliest = lane_latency(0);
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_latency(lane) < earliest) earliest = lane_latency(lane);
    end
    swap_read = start / SAMPLES + earliest - 7;

    // Send it to an ONU with default seeds
    b = plan_burst(swap_read, 91, 260, 230, 2, 6, payload_for(260, 2, 6), 0.0, 0.0, 60.0);
    b.use_defaults = 1;
    if (b.tx.start > start) fail($sformatf("the burst across the count wrap cannot start at %0d", start));
    b.tx.start = start;
    offer_grant(b, swap_read - 150, 0);
    $display("[%0d] burst %0d: lane 0 reverses just before word %0d of the lanes' count", cycle, b.id,
             boundary - core_released - 4);
    wait_bursts_done(1200);
  endtask

  // Deskewed index at which a lane carries global sample m
  function automatic longint arrival(int lane, longint m, int skew);
    longint w;
    longint k;
    w = (m + source.lane_skew[lane]) / 32;
    k = (m + source.lane_skew[lane]) % 32;
    return 32 * (w + lane_latency(lane)) + k + skew;
  endfunction

  // R3: each lane reset alone, then lane clocks drifting through slips
  task automatic test_lane_reset();
    config_t cfg;
    logic [31:0] status;
    source.randomize_lanes(20);
    make_configuration(800, 1, 64, 1024, cfg);
    bring_up(cfg);
    traffic(4, cycle + 40, 200, 40, 130);

    // Lane L resets in the payload of burst L
    for (int lane = 0; lane < LANES; lane++) begin
      while (grant_queue.size() > 3 - lane || offering != null) @(posedge core_clk);
      wait_until(bursts[bursts.size() - 1].swap_read + 150);
      request_lane_reset(lane, real'(lane) * 0.19);
      wait_resets_released();
      core_wait(30);
    end
    wait_bursts_done(2000);
    check_counts("lane resets");

    // Lane 1 slower and lane 3 faster than the core
    $display("[%0d] lane 1 slows and lane 3 speeds up", cycle);
    slips_allowed[1] = 1;
    slips_allowed[3] = 1;
    lane_half[1] = core_period / 2.0 + 0.001;
    lane_half[3] = core_period / 2.0 - 0.001;
    core_wait(1100);
    lane_half[1] = core_period / 2.0;
    lane_half[3] = core_period / 2.0;
    core_wait(40);
    $display("[%0d] slips seen: lane 1 %0d (%0d repeats), lane 3 %0d (%0d repeats)", cycle, slips_seen[1],
             repeats_seen[1], slips_seen[3], repeats_seen[3]);
    if (repeats_seen[1] == 0) fail("the slower lane 1 never repeated a word");
    if (slips_seen[3] == 0 || slips_seen[3] == repeats_seen[3]) fail("the faster lane 3 never skipped a word");
    for (int lane = 0; lane < LANES; lane++) expect_slip[lane] = slips_seen[lane] > 0;
    check_counts("after the drift");
    ahb_write(REG_STATUS_CLEAR, 32'h0F0);
    for (int lane = 0; lane < LANES; lane++) expect_slip[lane] = 0;
    check_counts("after STATUS_CLEAR");
  endtask

  // Core reset alone: in traffic, catching a command, and a command during reset
  task automatic test_core_reset();
    config_t cfg;
    logic [31:0] data;
    logic error;
    bit aborted;
    burst_record b;
    longint s0;
    row_t sentinel;
    source.randomize_lanes(20);
    make_configuration(800, 1, 64, 1024, cfg);
    bring_up(cfg);
    traffic(3, cycle + 40, 200, 5, 130);
    wait_bursts_done(2000);
    record_write(5, 0, state_row(17, 140, 3, 9, 1));
    commit_configuration();

    // A core reset of minimum length in traffic, catching a record command
    traffic(2, cycle + 40, 200, 8, 130);
    wait_until(bursts[bursts.size() - 1].swap_read + 60);
    ahb_write(REG_RECORD_ONU, 32'd6);
    ahb_write(REG_RECORD_SRAM, 32'd0);
    request_core_reset(3.0, 16);
    ahb_transfer(1'b1, REG_RECORD_CMD, 32'd1, 3'd2, data, error, aborted);
    if (!error) fail("a record command caught by a core reset did not end with ERROR");
    wait_resets_released();

    // A command issued while the core is held in reset
    request_core_reset(0.0, 64);
    hclk_wait(3);
    ahb_transfer(1'b1, REG_CONFIG_COMMIT, 32'd1, 3'd2, data, error, aborted);
    if (!error) fail("CONFIG_COMMIT issued during core reset did not end with ERROR");
    wait_resets_released();

    // Registers keep their values, records read zero
    ahb_expect(REG_THRESHOLD, 32'h1FFF, 32'(cfg.threshold), "THRESHOLD after core reset");
    ahb_expect(REG_TAP_WAIT, 32'hFFFF, 32'(cfg.tap_wait), "TAP_WAIT after core reset");
    ahb_expect(REG_MINV + 16'd12, 32'h00FF_FFFF, 32'(cfg.minv[3]), "MINV(0, 3) after core reset");
    wait_store_ready();
    check_record(5, 0, "state of ONU 5 after core reset");
    check_record(6, 3, "taps of ONU 6 after core reset");
    check_counts("after core reset");

    // First grant in the first cycle of ready: defaults and zero taps
    commit_configuration();
    wait_aligned();
    s0 = cycle + 60;
    b = plan_burst(s0, 5, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 40.0, 56.0);
    offer_grant(b, cycle + 1, 1);
    wait_bursts_done(1500);
    if (bursts.size() > 0 && bursts[0].seeds !== default_state()) fail("first grant after core reset not seeded with defaults");
    check_record(5, 0, "state of ONU 5");
    check_counts("core reset");

    // Core resets that fall right after the edge that offers a grant or a seed beat
    check_core_reset_at_port_edge();
  endtask

  task automatic do_wait_store_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      hclk_wait(32);
      ahb_read(REG_STATUS, status);
      polls++;
    end while ((status[0] || status[1]) && polls < 40);
    if (status[0] || status[1]) fail("store initialisation never ended");
  endtask

  // R4 and S5: hresetn alone in each cycle of a record write and a commit
  task automatic test_ahb_reset();
    config_t cfg;
    logic [31:0] data;
    logic error;
    bit aborted;
    row_t sentinel;
    row_t written;
    row_t previous_row;
    row_t row;
    bit completed;
    source.randomize_lanes(20);
    make_configuration(800, 1, 64, 1024, cfg);
    bring_up(cfg);
    sentinel = {4{32'h5A5A_0F0F}};
    record_write(0, 0, sentinel);

    for (int offset = 0; offset < 20; offset++) begin
      previous_row = store.sram_row(9, 1);
      written = {random.next(), random.next(), random.next(), random.next()};
      for (int i = 0; i < 4; i++) ahb_write(REG_RECORD_DATA + 16'(4 * i), written[32*i +: 32]);
      ahb_write(REG_RECORD_ONU, 32'd9);
      ahb_write(REG_RECORD_SRAM, 32'd1);
      request_ahb_reset(2.0 * real'(offset) + 1.0);
      completed = 0;
      ahb_transfer(1'b1, REG_RECORD_CMD, 32'd2, 3'd2, data, error, aborted);
      if (!aborted && !error) begin
        completed = 1;
        ahb_transfer(1'b1, REG_CONFIG_COMMIT, 32'd1, 3'd2, data, error, aborted);
      end
      while (hresetn && ahb_reset_request) @(posedge hclk);
      while (!hresetn) @(posedge hclk);

      // The first transfer after the reset is served
      ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h4241_0001, $sformatf("ID right after hresetn (offset %0d)", offset));
      hclk_wait(40);
      record_read(9, 1, row);
      if (completed && row !== written) fail($sformatf("offset %0d: completed record write lost", offset));
      if (row !== written && row !== previous_row) begin
        fail($sformatf("offset %0d: record holds %h, neither the old nor the written row", offset, row));
      end
      store.write_row(9, 1, row);
      check_record(0, 0, $sformatf("sentinel after hresetn at offset %0d", offset));
    end

    // Configuration and grants work again
    write_configuration(cfg, 1'b1);
    commit_configuration();
    traffic(1, cycle + 40, 200, 70, 130);
    wait_bursts_done(1500);
    check_counts("AHB resets");

    // The core's view from the first transfers after hresetn, then commits cut by hresetn
    check_status_after_ahb_reset(cfg);
    check_commit_cut_by_ahb_reset(cfg);
  endtask

  // S5: every reset at minimum length across crossings, alone and together
  task automatic test_reset_sweep();
    config_t cfg;
    logic [31:0] data;
    logic error;
    bit aborted;
    for (int lane = 0; lane < LANES; lane++) lane_phase[lane] = core_period * random.uniform();
    source.randomize_lanes(20);
    make_configuration(800, 1, 64, 1024, cfg);
    bring_up(cfg);

    // Core reset across a record command
    for (int offset = 0; offset < 12; offset++) begin
      ahb_write(REG_RECORD_ONU, 32'd12);
      ahb_write(REG_RECORD_SRAM, 32'd2);
      ahb_write(REG_RECORD_DATA, 32'h1234_0000 + 32'(offset));
      request_core_reset(0.711 * real'(offset) + 0.2, 16);
      ahb_transfer(1'b1, REG_RECORD_CMD, 32'd2, 3'd2, data, error, aborted);
      $display("[%0d] core reset at offset %0d: command ended with %s", cycle, offset, error ? "ERROR" : "OKAY");
      wait_resets_released();
      wait_store_ready();
      check_record(12, 2, $sformatf("record after core reset at offset %0d", offset));
    end

    // Lane resets across a pointer update
    for (int offset = 0; offset < 8; offset++) begin
      request_lane_reset(offset % LANES, 0.089 * real'(offset));
      wait_resets_released();
      core_wait(24);
    end

    // hresetn across a command
    for (int offset = 0; offset < 8; offset++) begin
      request_ahb_reset(1.3 * real'(offset) + 0.5);
      ahb_transfer(1'b1, REG_RECORD_CMD, 32'd1, 3'd2, data, error, aborted);
      while (hresetn && ahb_reset_request) @(posedge hclk);
      while (!hresetn) @(posedge hclk);
      ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h4241_0001, "ID right after hresetn");
    end

    // All together
    for (int offset = 0; offset < 3; offset++) begin
      request_core_reset(0.37 * real'(offset), 16);
      for (int lane = 0; lane < LANES; lane++) request_lane_reset(lane, 0.23 * real'(offset + lane));
      request_ahb_reset(0.5 * real'(offset));
      wait_resets_released();
      hclk_wait(2);
      ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h4241_0001, "ID after all resets");
      wait_store_ready();
    end

    // Full service afterwards
    write_configuration(cfg, 1'b1);
    commit_configuration();
    wait_aligned();
    traffic(1, cycle + 40, 200, 80, 130);
    wait_bursts_done(1500);
    check_counts("reset sweep");
  endtask

  // R5: same ONU again while its write-back is pending, and meeting requests
  task automatic test_writeback();
    config_t cfg;
    burst_record b;
    longint s0;
    row_t row;
    source.randomize_lanes(20);
    make_configuration(800, 1, 64, 1024, cfg);
    bring_up(cfg);

    // ONU 21 twice, the second grant 12 cycles before its burst, taps still out
    s0 = cycle + 40;
    b = plan_burst(s0, 21, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 30.0, 56.0);
    b.tap_delay = 90;
    offer_grant(b, s0 - 30, 0);
    s0 += 200;
    b = plan_burst(s0, 21, 200, 130, 1, 6, payload_for(200, 1, 6), 5.0, 60.0, 56.0);
    offer_grant(b, s0 - 12, 1);

    // ONU 22 recalled while its taps come in, at several offsets
    for (int offset = -3; offset <= 3; offset++) begin
      s0 += 200;
      b = plan_burst(s0, 22, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 30.0 * (offset + 3), 56.0);
      b.tap_delay = 200 - 200 + 9 + offset;
      offer_grant(b, s0 - 150, 0);
    end
    wait_bursts_done(4000);
    if (bursts.size() > 1 && bursts[1].remaining != 12) fail("the second grant of ONU 21 did not have 12 cycles of lead left");
    for (int sram = 0; sram < SRAMS; sram++) check_record(21, sram, "record of ONU 21");
    for (int sram = 0; sram < SRAMS; sram++) check_record(22, sram, "record of ONU 22");

    // Four write-backs pending at once fill the queue, and a fifth grant waits for an entry
    s0 = cycle + 60;
    for (int i = 0; i < 4; i++) begin
      b = plan_burst(s0, 24 + i, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 40.0 * i, 56.0);
      b.tap_delay = 640 - 200 * i;
      offer_grant(b, i == 0 ? s0 - 40 : s0 - 150, 0);
      s0 += 200;
    end
    b = plan_silent(s0, 28, 200, 130);
    offer_grant(b, s0 - 150, 0);
    wait_bursts_done(4000);
    if (b.accepted < 0 || b.accepted < taps_committed_at[24]) begin
      fail($sformatf("the fifth grant was accepted in cycle %0d, before the first record of the full queue came in (cycle %0d)",
                     b.accepted, taps_committed_at[24]));
    end
    for (int onu = 24; onu < 28; onu++) check_record(onu, 3, "taps of a full queue");
    check_counts("write-back");
  endtask

  // R6: late taps, with and without a newer entry, unmatched and unanswered
  task automatic test_late_taps();
    config_t cfg;
    burst_record b;
    tap_record r;
    longint s0;
    source.randomize_lanes(20);
    make_configuration(800, 1, 64, 300, cfg);
    bring_up(cfg);
    s0 = cycle + 40;
    b = plan_burst(s0, 5, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 10.0, 56.0);
    b.tap_delay = 420;
    offer_grant(b, s0 - 30, 0);
    s0 += 300;
    b = plan_burst(s0, 9, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 70.0, 56.0);
    offer_grant(b, s0 - 250, 0);
    s0 += 300;
    b = plan_burst(s0, 5, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 140.0, 56.0);
    b.tap_delay = 380;
    offer_grant(b, s0 - 250, 0);
    s0 += 300;
    b = plan_burst(s0, 5, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 210.0, 56.0);
    offer_grant(b, s0 - 250, 0);
    s0 += 300;
    b = plan_burst(s0, 11, 200, 130, 1, 6, payload_for(200, 1, 6), 90.0, 20.0, 56.0);
    b.returns_taps = 0;
    offer_grant(b, s0 - 250, 0);

    // ONU 9 again without an answer, so that its committed taps must survive the recall
    s0 += 300;
    b = plan_burst(s0, 9, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 60.0, 56.0);
    b.returns_taps = 0;
    offer_grant(b, s0 - 250, 0);

    // A record that no entry waits for
    r = new();
    r.onu = 77;
    for (int i = 0; i < TAP_BITS / 32; i++) r.taps[32*i +: 32] = random.next();
    r.start = s0 + 100;
    r.beat = 0;
    r.burst = null;
    wait_until(s0 + 20);
    tap_in_pending.push_back(r);
    wait_bursts_done(3000);
    wait_until(s0 + 200 + 640);
    check_record(5, 1, "taps of ONU 5");
    for (int sram = 1; sram < SRAMS; sram++) check_record(9, sram, "taps of ONU 9");
    check_record(11, 1, "taps of ONU 11");
    check_record(77, 1, "taps of ONU 77");
    check_counts("late taps");
  endtask

  // R9: both tap handshakes toggling at random
  task automatic test_tap_handshake();
    config_t cfg;
    tap_out_ready_rate = 0.35;
    tap_in_valid_rate = 0.35;
    source.randomize_lanes(20);
    make_configuration(800, 1, 64, 1024, cfg);
    bring_up(cfg);
    traffic(5, cycle + 40, 180, 100, 120);
    wait_bursts_done(3000);
    for (int onu = 100; onu < 105; onu += 2) check_record(onu, 7, "taps");
    check_counts("tap handshakes");
  endtask

  // R6 and R9 in one run
  // Late taps go first, because they time their answers against the default handshake rates.
  task automatic test_taps();
    $display("[%0d] part late_taps", cycle);
    test_late_taps();
    $display("[%0d] part tap_handshake", cycle);
    test_tap_handshake();
  endtask

  // S6: register map, enable, commits during a burst, waiting and tight grants
  task automatic test_control();
    config_t cfg;
    burst_record b;
    logic [31:0] data;
    logic error;
    bit aborted;
    longint s0;

    // Reset values and the map
    ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h4241_0001, "ID in the first cycle after hresetn");
    ahb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reset value");
    ahb_expect(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h1FFF, "THRESHOLD reset value");
    ahb_expect(REG_WINDOW, 32'hFFFF_FFFF, 32'h0, "WINDOW reset value");
    ahb_expect(REG_TARGET, 32'hFFFF_FFFF, 32'd64, "TARGET reset value");
    ahb_expect(REG_TAP_WAIT, 32'hFFFF_FFFF, 32'd1024, "TAP_WAIT reset value");
    for (int i = 0; i < 2 * TEMPLATES; i++) begin
      ahb_expect(REG_TEMPLATE + 16'(4 * i), 32'hFFFF_FFFF, 32'h0, $sformatf("TEMPLATE word %0d reset value", i));
    end
    for (int i = 0; i < 25; i++) begin
      ahb_expect(REG_MINV + 16'(4 * i), 32'hFFFF_FFFF, 32'h0, $sformatf("MINV(%0d, %0d) reset value", i / 5, i % 5));
    end
    ahb_expect(REG_RECORD_ONU, 32'hFFFF_FFFF, 32'h0, "RECORD_ONU reset value");
    ahb_expect(REG_RECORD_SRAM, 32'hFFFF_FFFF, 32'h0, "RECORD_SRAM reset value");
    for (int i = 0; i < 4; i++) begin
      ahb_expect(REG_RECORD_DATA + 16'(4 * i), 32'hFFFF_FFFF, 32'h0, $sformatf("RECORD_DATA(%0d) reset value", i));
    end
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    ahb_expect(REG_ID, 32'hFFFF_FFFF, 32'h4241_0001, "ID after a write");
    ahb_write(16'h200, 32'hFFFF_FFFF);
    ahb_expect(16'h200, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    ahb_expect(16'h03C, 32'hFFFF_FFFF, 32'h0, "unmapped address in the register block");
    ahb_transfer(1'b1, REG_THRESHOLD, 32'h123, 3'd1, data, error, aborted);
    if (!error) fail("a halfword write did not end with ERROR");
    ahb_expect(REG_THRESHOLD, 32'hFFFF_FFFF, 32'h1FFF, "THRESHOLD after a halfword write");
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'd0, data, error, aborted);
    if (!error) fail("a byte read did not end with ERROR");

    // Grants disabled: a waiting grant runs out of lead
    source.randomize_lanes(20);
    make_configuration(800, 1, 64, 1024, cfg);
    wait_store_ready();
    write_configuration(cfg, 1'b0);
    commit_configuration();
    wait_aligned();
    b = plan_silent(cycle + 30, 50, 200, 130);
    offer_grant(b, cycle + 2, 0);
    core_wait(60);
    if (bursts.size() != 0) fail("a grant was accepted while GRANT_ENABLE was 0");
    ahb_write(REG_CONTROL, 32'h1);
    commit_configuration();
    core_wait(40);
    if (bursts.size() != 1 || !bursts[0].lead_missed) fail("the grant that outwaited its lead was not closed as missed");

    // Tight grants: 9 cycles of lead left is served, 8 is missed at once
    s0 = cycle + 40;
    b = plan_burst(s0, 51, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 15.0, 56.0);
    offer_grant(b, s0 - 9, 1);
    s0 += 200;
    b = plan_silent(s0, 52, 200, 130);
    offer_grant(b, s0 - 8, 1);
    record_write(52, 0, state_row(-20, 150, 5, 11, 1));

    // A commit during a burst waits for the shadows
    s0 += 100;
    b = plan_burst(s0, 53, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 75.0, 56.0);
    offer_grant(b, s0 - 60, 0);
    wait_until(s0 + 30);
    cfg.threshold = 13'd820;
    cfg_written = cfg;
    ahb_write(REG_THRESHOLD, 32'd820);
    commit_configuration();
    if (!bursts[bursts.size() - 1].closed) fail("CONFIG_COMMIT completed while a burst held the shadows");
    wait_bursts_done(1500);

    // A grant closed at acceptance commits nothing
    check_record(52, 0, "state of ONU 52 after its grant with 8 cycles of lead left");

    // A lead above 4,095 cycles
    s0 = cycle + 4200;
    b = plan_burst(s0, 54, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 45.0, 56.0);
    offer_grant(b, cycle + 2, 0);
    wait_bursts_done(4600);
    if (bursts[bursts.size() - 1].refined_swap < 0) fail("the burst of a grant with a lead of 4,200 cycles was not refined");

    // A threshold of 0, where every offset hits and the counters alone decide
    cfg.threshold = 13'd0;
    cfg_written = cfg;
    ahb_write(REG_THRESHOLD, 32'd0);
    commit_configuration();
    s0 = cycle + 40;
    b = plan_burst(s0, 55, 220, 180, 1, 6, payload_for(220, 1, 6), 0.0, 100.0, 56.0);
    offer_grant(b, s0 - 30, 0);

    // A second one right after, whose search must not start from the full counters of the first
    s0 += 220;
    b = plan_burst(s0, 56, 220, 180, 1, 6, payload_for(220, 1, 6), 0.0, 160.0, 56.0);
    offer_grant(b, s0 - 150, 0);
    wait_bursts_done(1500);
    check_counts("control");
  endtask

  // Detection parts, each judged over its own bursts
  // The detection run takes them in this order. Noise runs last, because its
  // part can end at the error limit.
  localparam int PART_ROTATION    = 0;
  localparam int PART_ROTATION_DC = 1;
  localparam int PART_QUIET       = 2;
  localparam int PART_QUIET_LONG  = 3;
  localparam int PART_EDGES       = 4;
  localparam int PART_NOISE       = 5;
  localparam int PARTS            = 6;

  bit part_started [PARTS];
  int part_first [PARTS];
  int part_end [PARTS];

  // Bursts of earlier parts, which the power-up before a part forgets
  burst_record earlier_bursts [$];

  function automatic string part_name(int part);
    case (part)
      PART_ROTATION: return "rotation";
      PART_ROTATION_DC: return "rotation_dc";
      PART_QUIET: return "quiet";
      PART_QUIET_LONG: return "quiet_long";
      PART_EDGES: return "edges";
      default: return "noise";
    endcase
  endfunction

  // Bursts of a part run from part_first to part_end, or to the last one planned while it runs
  function automatic int part_last(int part);
    return part_end[part] >= 0 ? part_end[part] : burst_count;
  endfunction

  function automatic bit in_part(burst_record b, int first, int last);
    return b.id >= first && b.id < last;
  endfunction

  // Accepted bursts of one part, earlier parts included
  function automatic void part_bursts(int first, int last, ref burst_record found [$]);
    found.delete();
    foreach (earlier_bursts[i]) begin
      if (in_part(earlier_bursts[i], first, last)) found.push_back(earlier_bursts[i]);
    end
    foreach (bursts[i]) begin
      if (in_part(bursts[i], first, last)) found.push_back(bursts[i]);
    end
  endfunction

  // Run one part as its own test runs, from power-up and lanes without impairments
  // A later part powers up again, because the last refined gains of the part before
  // can saturate a lane's output between bursts, so that its read order stays
  // ambiguous and bring-up never sees the lanes aligned.
  task automatic run_part(int part);
    bit later;
    later = 0;
    for (int other = 0; other < PARTS; other++) later |= part_started[other];
    if (later) begin
      foreach (bursts[i]) earlier_bursts.push_back(bursts[i]);
      power_up();
    end
    source.clear_lanes();
    part_first[part] = burst_count;
    part_end[part] = -1;
    part_started[part] = 1;
    $display("[%0d] part %s from burst %0d", cycle, part_name(part), burst_count);
    case (part)
      PART_ROTATION: test_rotation();
      PART_ROTATION_DC: test_rotation_dc();
      PART_QUIET: test_quiet(6);
      PART_QUIET_LONG: test_quiet(36);
      PART_EDGES: test_edges();
      default: test_noise();
    endcase
    part_end[part] = burst_count;
  endtask

  // Rotated bursts at A = 40 with default seeds, every polarization angle and carrier phase
  task automatic rotated_bursts(int count, int onu_base);
    burst_record b;
    longint s0;
    s0 = cycle + 40;
    for (int i = 0; i < count; i++) begin
      b = plan_burst(s0, onu_base + i, 180, 120, 1, 6, payload_for(180, 1, 6), real'(random.range(0, 89)),
                     real'(random.range(0, 359)), 40.0);
      b.use_defaults = 1;
      offer_grant(b, s0 - 120, 0);
      s0 += 180;
    end
  endtask

  // R1 at the mixing run's threshold: random rotations, 2 LSB of noise
  task automatic test_rotation();
    config_t cfg;
    source.noise_sigma = 2.0;
    for (int lane = 0; lane < LANES; lane++) source.lane_skew[lane] = random.range(0, 30);
    make_configuration(400, 1, 64, 1024, cfg);
    bring_up(cfg);
    rotated_bursts(12, 70);
    wait_bursts_done(3000);
    check_counts("rotation");
  endtask

  // R1 above the single components' sidelobes, with lane dc and 3 LSB of noise
  task automatic test_rotation_dc();
    config_t cfg;
    source.noise_sigma = 3.0;
    for (int lane = 0; lane < LANES; lane++) begin
      source.lane_skew[lane] = random.range(0, 30);
      source.lane_dc[lane] = real'(random.range(-60, 60)) / 10.0;
    end
    make_configuration(1000, 1, 64, 1024, cfg);
    bring_up(cfg);
    rotated_bursts(30, 70);
    wait_bursts_done(7000);
    check_counts("rotation_dc");
  endtask

  // Search of the integration guide's rule: the word that holds the latest lane's last
  // inverted sample is read in cycle S0 + search - 80
  function automatic int rule_search(burst_record b);
    longint last;
    longint read;
    last = b.tx.start + b.tx.reversal_offset();
    read = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((last + source.lane_skew[lane]) / SAMPLES + lane_latency(lane) > read)
        read = (last + source.lane_skew[lane]) / SAMPLES + lane_latency(lane);
    end
    return int'(read - b.swap_read + 80);
  endfunction

  // R1 and S2 with a quiet time before each burst
  // Each burst of the rotation part comes 8 to 64 words later, and until its
  // preamble every lane carries idle noise of up to 20 LSB, on which lanes detect
  // and anchor. The search keeps the guide's rule, REPORT_MARGIN + 1 cycles over its
  // shortest, since the bench cannot predict a report within that margin of the
  // deadline. The long part sends the most leading periods that the guide allows,
  // whose inverted period lies furthest from an anchor on the noise before them.
  task automatic test_quiet(int lead_periods);
    config_t cfg;
    burst_record b;
    longint s0;
    int late;
    int length;
    source.noise_sigma = 2.0;
    source.idle_noise = 20;
    for (int lane = 0; lane < LANES; lane++) source.lane_skew[lane] = random.range(0, 30);
    make_configuration(400, 1, 64, 1024, cfg);
    bring_up(cfg);
    s0 = cycle + 40;
    length = 180 + (CORRELATOR_TAPS * (lead_periods - 6) + SAMPLES - 1) / SAMPLES;
    for (int i = 0; i < 12; i++) begin
      late = random.range(8, 64);
      b = plan_burst(s0, 90 + i, length + late, 0, 1, lead_periods, payload_for(length, 1, lead_periods),
                     real'(random.range(0, 89)), real'(random.range(0, 359)), 40.0, late);
      b.search = rule_search(b) + REPORT_MARGIN + 1;
      b.use_defaults = 1;
      $display("[%0d] quiet: burst %0d sent %0d words late, search %0d", cycle, b.id, late, b.search);
      offer_grant(b, s0 - 120, 0);
      s0 += length + late;
    end
    wait_bursts_done(6000);
    source.idle_noise = 0;
    check_counts(lead_periods == 6 ? "quiet" : "quiet_long");
  endtask

  // S2: grants of an ONU that sends nothing, on noise of up to 20 LSB
  task automatic test_noise();
    config_t cfg;
    burst_record b;
    row_t row;
    state_t st;
    longint s0;

    // Peak noise of 20 LSB: the source's normal samples end at 3.46 sigma
    source.noise_sigma = 20.0 / 3.4641;
    make_configuration(400, 1, 64, 1024, cfg);
    bring_up(cfg);
    s0 = cycle + 40;
    for (int i = 0; i < 10; i++) begin
      b = plan_silent(s0, 110 + i, 400, 250);
      b.use_defaults = 1;
      offer_grant(b, s0 - 120, 0);
      s0 += 400;
    end
    wait_bursts_done(5000);

    // Read the records of the part's grants that were not missed
    foreach (bursts[i]) begin
      if (!in_part(bursts[i], part_first[PART_NOISE], burst_count) || bursts[i].deadline_missed) continue;
      record_read(bursts[i].onu, 0, row);
      st = unpack_state(row);
      $display("noise: ONU %0d record after burst %0d: valid %0b, skew %0d %0d %0d %0d", bursts[i].onu,
               bursts[i].id, st.valid, st.skew[0], st.skew[1], st.skew[2], st.skew[3]);
    end
    check_counts("noise");
  endtask

  // Edge bursts
  // Each lane of an edge burst is drawn sample by sample with its own component's
  // template signs and no noise, so that every metric, anchor sum and probe energy
  // is known before the burst is sent.
  localparam int EDGE_PLAIN     = 0;
  localparam int EDGE_PROBE     = 1;
  localparam int EDGE_LOUD      = 2;
  localparam int EDGE_CHANGE    = 3;
  localparam int EDGE_THRESHOLD = 4;
  localparam int EDGE_REVERSAL  = 5;

  localparam int EDGE_SIZE      = 24;
  localparam int EDGE_LEAD      = 6;
  localparam int EDGE_LENGTH    = 200;
  localparam int EDGE_SLACK     = 24;
  localparam int EDGE_BASE      = 1200;
  localparam int EDGE_DC        = 20;
  localparam int EDGE_WINDOW    = 4;

  typedef struct packed {
    int                         kind;
    int                         component;
    bit                         pass;
    int                         shift;
    int                         peak;
    int                         dc;
    logic [CORRELATOR_TAPS-1:0] mask;
  } edge_plan_t;

  // Arithmetic of the edge bursts
  class edge_math;

    // Template signs of a component, with the phases of a mask inverted
    static function automatic void pattern(config_t cfg, int component, logic [CORRELATOR_TAPS-1:0] mask,
                                           output int signs [CORRELATOR_TAPS]);
      int taps;
      taps = CORRELATOR_TAPS;
      for (int i = 0; i < taps; i++) begin
        signs[i] = template_value(cfg, component, i);
        if (mask[i]) signs[i] = -signs[i];
      end
    endfunction

    // Metric of the window over one period of signs, starting at a rotation
    static function automatic int metric(config_t cfg, int signs [CORRELATOR_TAPS], int rotation);
      int taps;
      int total;
      int c;
      taps = CORRELATOR_TAPS;
      total = 0;
      for (int j = 0; j < TEMPLATES; j++) begin
        c = 0;
        for (int i = 0; i < taps; i++) c += signs[(i + rotation) % taps] * template_value(cfg, j, i);
        total += c * c;
      end
      return total;
    endfunction

    // Largest metric of a component's pattern away from its template phase
    static function automatic int sidelobe(config_t cfg, int component);
      int signs [CORRELATOR_TAPS];
      int largest;
      int value;
      int taps;
      taps = CORRELATOR_TAPS;
      pattern(cfg, component, '0, signs);
      largest = 0;
      for (int rotation = 1; rotation < taps; rotation++) begin
        value = metric(cfg, signs, rotation);
        if (value > largest) largest = value;
      end
      return largest;
    endfunction

    // Invert one phase at a time, each the one that lowers the metric most, until
    // the metric is at most the limit and at least the given number are inverted
    static function automatic logic [CORRELATOR_TAPS-1:0] lower_metric(config_t cfg, int component, int limit,
                                                                       int least);
      logic [CORRELATOR_TAPS-1:0] mask;
      int signs [CORRELATOR_TAPS];
      int current;
      int best;
      int best_phase;
      int value;
      int taps;
      taps = CORRELATOR_TAPS;
      mask = '0;
      pattern(cfg, component, mask, signs);
      current = metric(cfg, signs, 0);
      while (current > limit || $countones(mask) < least) begin
        best = -1;
        best_phase = -1;
        for (int phase = 0; phase < taps; phase++) begin
          if (mask[phase]) continue;
          pattern(cfg, component, mask | (CORRELATOR_TAPS'(1) << phase), signs);
          value = metric(cfg, signs, 0);
          if (best_phase < 0 || value < best) begin
            best = value;
            best_phase = phase;
          end
        end
        if (best_phase < 0 || best >= current) return mask;
        mask[best_phase] = 1'b1;
        current = best;
      end
      return mask;
    endfunction

    // Distance of a probe's energy from the edge of the acceptance test, from the
    // probe's template sums, total and sum of squares
    // The failing edge is the least energy with E 2^18 at or above the fitted limit,
    // and the passing edge is one below it.
    static function automatic longint edge_gap(config_t cfg, int weights [TEMPLATES][TEMPLATES], int scale,
                                               int shift, bit pass, longint sums [TEMPLATES], longint total,
                                               longint squares, output longint energy, output longint target);
      longint mean;
      longint beta [TEMPLATES];
      longint fitted;
      longint score;
      mean = (1457 * total + (longint'(1) <<< 15)) >>> 16;
      energy = squares - mean * total;
      for (int j = 0; j < TEMPLATES; j++) begin
        beta[j] = (sums[j] - mean * (2 * $countones(cfg.templates[j]) - CORRELATOR_TAPS)) >>> (shift + 3);
      end
      score = 0;
      for (int j = 0; j < TEMPLATES; j++) begin
        fitted = 0;
        for (int k = 0; k < TEMPLATES; k++) fitted += longint'(weights[j][k]) * beta[k];
        score += beta[j] * (fitted >>> 3);
      end
      target = 0;
      if (score <= 0) return longint'(1) <<< 40;
      fitted = (2 * longint'(int'(cfg.window) + 1) * score) <<< (scale + 2 * shift);
      target = (fitted + (longint'(1) <<< 18) - 1) >>> 18;
      if (pass) target--;
      return energy > target ? energy - target : target - energy;
    endfunction

    // Folded probe by template phase at the acceptance edge, with its peak pinned
    // so that it needs the given shift
    // Half the phases start loud around twice the dc. Each step then takes the move
    // that closes most of the distance to the edge: one value by 1 or 3, or two
    // values of phases with equal template signs in opposite directions, which
    // leaves every template sum and so the score alone. A random step breaks a
    // stall.
    static function automatic bit design_probe(config_t cfg, int weights [TEMPLATES][TEMPLATES], int scale,
                                               int signs [CORRELATOR_TAPS], int shift, int peak, int dc,
                                               bit pass, random_source random,
                                               output longint probe [CORRELATOR_TAPS], output longint energy);
      int     low [CORRELATOR_TAPS];
      int     high [CORRELATOR_TAPS];
      int     values [TEMPLATES][CORRELATOR_TAPS];
      bit     same [CORRELATOR_TAPS][CORRELATOR_TAPS];
      longint sums [TEMPLATES];
      longint trial_sums [TEMPLATES];
      longint total;
      longint squares;
      int     band_low;
      int     band_high;
      int     pinned;
      int     level;
      int     best_first;
      int     best_second;
      int     best_step;
      int     phase;
      int     rotation;
      int     found;
      longint gap;
      longint trial;
      longint best;
      longint target;
      longint score;
      bit     accepted;
      int     taps;
      taps = CORRELATOR_TAPS;

      // Keep every value in the shift's band and on its phase's sign
      band_low = -(1 << (5 + shift));
      band_high = (1 << (5 + shift)) - 1;
      if (band_high > 254) band_high = 254;
      for (int i = 0; i < taps; i++) begin
        low[i] = signs[i] > 0 ? 0 : band_low;
        high[i] = signs[i] > 0 ? band_high : -2;
        for (int j = 0; j < TEMPLATES; j++) values[j][i] = template_value(cfg, j, i);
      end
      for (int i = 0; i < taps; i++) begin
        for (int k = 0; k < taps; k++) begin
          same[i][k] = i != k;
          for (int j = 0; j < TEMPLATES; j++) if (values[j][i] != values[j][k]) same[i][k] = 0;
        end
      end

      pinned = -1;
      for (int tries = 0; tries < 1000 && pinned < 0; tries++) begin
        phase = random.range(0, taps - 1);
        if ((signs[phase] > 0) == (peak >= 0)) pinned = phase;
      end
      if (pinned < 0) return 0;

      level = band_high - 2 * dc < 2 * dc - band_low ? band_high - 2 * dc : 2 * dc - band_low;
      level = 3 * level / 4;
      for (int i = 0; i < taps; i++) begin
        probe[i] = 2 * dc + (random.range(0, 1) ? signs[i] * level : 0);
        if (probe[i] < low[i]) probe[i] = low[i];
        if (probe[i] > high[i]) probe[i] = high[i];
      end
      probe[pinned] = peak;

      total = 0;
      squares = 0;
      for (int j = 0; j < TEMPLATES; j++) sums[j] = 0;
      for (int i = 0; i < taps; i++) begin
        total += probe[i];
        squares += probe[i] * probe[i];
        for (int j = 0; j < TEMPLATES; j++) sums[j] += values[j][i] * probe[i];
      end
      gap = edge_gap(cfg, weights, scale, shift, pass, sums, total, squares, energy, target);

      for (int walk = 0; walk < 3000 && gap != 0; walk++) begin
        best = gap;
        best_first = -1;
        best_second = -1;
        best_step = 0;
        for (int i = 0; i < taps; i++) begin
          if (i == pinned) continue;
          for (int d = -3; d <= 3; d += 2) begin
            if (probe[i] + d < low[i] || probe[i] + d > high[i]) continue;
            for (int j = 0; j < TEMPLATES; j++) trial_sums[j] = sums[j] + values[j][i] * d;
            trial = edge_gap(cfg, weights, scale, shift, pass, trial_sums, total + d,
                             squares + 2 * d * probe[i] + d * d, energy, target);
            if (trial < best) begin
              best = trial;
              best_first = i;
              best_second = -1;
              best_step = d;
            end

            // The same step against a phase of equal template signs
            for (int k = i + 1; k < taps; k++) begin
              if (!same[i][k] || k == pinned || probe[k] - d < low[k] || probe[k] - d > high[k]) continue;
              trial = edge_gap(cfg, weights, scale, shift, pass, sums, total,
                               squares + 2 * d * (probe[i] - probe[k]) + 2 * d * d, energy, target);
              if (trial < best) begin
                best = trial;
                best_first = i;
                best_second = k;
                best_step = d;
              end
            end
          end
        end

        if (best_first < 0) begin
          best_first = random.range(0, taps - 1);
          best_second = -1;
          best_step = random.range(-3, 3);
          if (best_first == pinned || probe[best_first] + best_step < low[best_first] ||
              probe[best_first] + best_step > high[best_first]) best_step = 0;
        end
        squares += 2 * best_step * probe[best_first] + best_step * best_step;
        probe[best_first] += best_step;
        if (best_second >= 0) begin
          squares += -2 * best_step * probe[best_second] + best_step * best_step;
          probe[best_second] -= best_step;
        end else begin
          total += best_step;
          for (int j = 0; j < TEMPLATES; j++) sums[j] += values[j][best_first] * best_step;
        end
        gap = edge_gap(cfg, weights, scale, shift, pass, sums, total, squares, energy, target);
      end
      if (gap != 0) return 0;

      // The whole decision must take rotation 0 as built
      decide_probe(cfg, weights, scale, probe, energy, rotation, score, found, accepted);
      return rotation == 0 && found == shift && accepted == pass && energy == target;
    endfunction

    // Magnitudes of n samples that add up to a total, each at most 127, spread at random
    static function automatic void spread(int count, int total, random_source random, output int sizes [SAMPLES]);
      int from;
      int to;
      int amount;
      for (int k = 0; k < SAMPLES; k++) sizes[k] = 0;
      for (int k = 0; k < count; k++) sizes[k] = total / count + (k < total % count ? 1 : 0);
      for (int moves = 0; moves < 4 * count && count > 1; moves++) begin
        from = random.range(0, count - 1);
        to = random.range(0, count - 1);
        amount = random.range(0, sizes[from]);
        if (sizes[to] + amount > 127) amount = 127 - sizes[to];
        sizes[from] -= amount;
        sizes[to] += amount;
      end
    endfunction

    static function automatic int level(int sign, int size);
      return sign > 0 ? size : -size - 1;
    endfunction

    static function automatic edge_plan_t plain();
      edge_plan_t plan;
      plan.kind = EDGE_PLAIN;
      plan.component = -1;
      plan.pass = 1;
      plan.shift = 0;
      plan.peak = 0;
      plan.dc = 0;
      plan.mask = '0;
      return plan;
    endfunction

    static function automatic edge_plan_t plan(int kind, bit pass);
      edge_plan_t result;
      result = plain();
      result.kind = kind;
      result.pass = pass;
      return result;
    endfunction

    // A probe whose peak needs the shift: the top or bottom of the shift's band, or
    // just outside the band below
    static function automatic edge_plan_t probe_plan(bit pass, int shift, int variant, int dc);
      edge_plan_t result;
      result = plan(EDGE_PROBE, pass);
      result.shift = shift;
      result.dc = dc;
      case (variant % 4)
        0: result.peak = shift == 3 ? 254 : (1 << (5 + shift)) - 1;
        1: result.peak = -(1 << (5 + shift));
        2: result.peak = shift == 0 ? 30 : 1 << (4 + shift);
        default: result.peak = shift == 0 ? -31 : -(1 << (4 + shift)) - 1;
      endcase
      return result;
    endfunction

    // Folded probe of a lane by template phase: the plain pattern, or one at the edge
    static function automatic bit place_probe(config_t cfg, int weights [TEMPLATES][TEMPLATES], int scale,
                                              int lane, edge_plan_t plan, random_source random,
                                              output longint probe [CORRELATOR_TAPS], output longint energy);
      int signs [CORRELATOR_TAPS];
      bit found;
      pattern(cfg, lane, '0, signs);
      energy = 0;
      if (plan.kind != EDGE_PROBE) begin
        for (int i = 0; i < CORRELATOR_TAPS; i++) probe[i] = 2 * level(signs[i], EDGE_SIZE);
        return 1;
      end
      found = 0;
      for (int tries = 0; tries < 4 && !found; tries++) begin
        found = design_probe(cfg, weights, scale, signs, plan.shift, plan.peak, plan.dc, plan.pass, random, probe,
                             energy);
      end
      return found;
    endfunction

    // Anchor sums of the straddling word: A of its inverted samples, U of the others,
    // B of the samples a period before
    // The loud test is 2 A > 3 U and the change test 2 B >= A + U. The edge under test
    // passes with no margin or fails by one, and the other keeps a wide margin.
    static function automatic void anchor_sums(edge_plan_t plan, int kept_samples, random_source random,
                                               output int changed, output int kept, output int earlier);
      if (plan.kind == EDGE_LOUD) begin
        kept = 2 * random.range(10 * kept_samples, 20 * kept_samples) + (plan.pass ? 1 : 0);
        changed = (3 * kept + (plan.pass ? 1 : 0)) / 2;
        earlier = (changed + kept) / 2 + random.range(60, 300);
      end else begin
        // A and U end in four zero bits when the test passes, and U in four one
        // bits when it fails, so that a changed low bit of either sum moves the
        // word across the edge.
        kept = 16 * random.range(5 * kept_samples / 16, 15 * kept_samples / 16) + (plan.pass ? 0 : 15);
        changed = 16 * random.range((3 * kept / 2 + 200) / 16, (3 * kept / 2 + 600) / 16);
        earlier = (changed + kept) / 2;
      end
    endfunction

    // Draw one lane of an edge burst over its preamble
    // A sample that changes sign against the one a period before is set to level 0
    // or -1, magnitude 0, wherever the plan wants no reversed word, so that no other
    // word can anchor. From four periods after the inverted one the lane repeats
    // its probe, split over two periods.
    static function automatic void draw(config_t cfg, tx_burst tx, int lane, edge_plan_t plan, int straddle,
                                        longint probe [CORRELATOR_TAPS], random_source random,
                                        output int changed, output int kept, output int earlier);
      int lead;
      int length;
      int inverted;
      int tail_from;
      int word_start;
      int period;
      int phase;
      int sizes [SAMPLES];
      int signs [];
      int magnitudes [];
      bit loud [];
      int levels [];
      int taps;
      taps = CORRELATOR_TAPS;

      lead = tx.lead_periods;
      length = taps * int'(tx.preamble_periods());
      inverted = taps * lead;
      tail_from = inverted + 4 * taps;
      signs = new[length];
      magnitudes = new[length];
      loud = new[length];
      levels = new[length];
      changed = 0;
      kept = 0;
      earlier = 0;

      // Template signs, the inverted period, and the plan's inverted phases
      for (int r = 0; r < length; r++) begin
        period = r / taps;
        phase = r % taps;
        signs[r] = template_value(cfg, plan.component >= 0 ? plan.component : lane, phase);
        magnitudes[r] = EDGE_SIZE;
        if (plan.kind == EDGE_THRESHOLD && period == lead - 1 && plan.mask[phase]) signs[r] = -signs[r];
        if (plan.kind == EDGE_REVERSAL && period >= lead - 2 && period <= lead + 2 && plan.mask[phase]) begin
          signs[r] = -signs[r];
        end
        if (period == lead) signs[r] = -signs[r];
        loud[r] = period == lead;

        // Only three periods of pattern before the inverted one
        if (plan.kind == EDGE_THRESHOLD && period < lead - 3) begin
          signs[r] = random.sign();
          magnitudes[r] = 0;
        end
      end

      // Straddling word at the edge of the anchor test, the only one that can anchor
      if (plan.kind == EDGE_LOUD || plan.kind == EDGE_CHANGE) begin
        word_start = inverted - straddle;
        for (int r = inverted; r < inverted + taps; r++) loud[r] = r < word_start + SAMPLES;
        anchor_sums(plan, straddle, random, changed, kept, earlier);
        spread(SAMPLES - straddle, changed, random, sizes);
        for (int k = 0; k < SAMPLES - straddle; k++) magnitudes[inverted + k] = sizes[k];
        spread(straddle, kept, random, sizes);
        for (int k = 0; k < straddle; k++) magnitudes[word_start + k] = sizes[k];
        spread(SAMPLES, earlier, random, sizes);
        for (int k = 0; k < SAMPLES; k++) magnitudes[word_start - taps + k] = sizes[k];
      end

      for (int r = 0; r < length; r++) begin
        if (r >= tail_from) begin
          phase = r % taps;
          levels[r] = ((r - tail_from) / taps) % 2 == 0 ? int'(probe[phase] >>> 1)
                                                        : int'(probe[phase] - (probe[phase] >>> 1));
        end else begin
          levels[r] = level(signs[r], magnitudes[r]);
        end
      end
      for (int r = taps; r < length; r++) begin
        if ((levels[r] < 0) != (levels[r - taps] < 0) && !loud[r]) levels[r] = levels[r] < 0 ? -1 : 0;
      end

      tx.drawn[lane].delete();
      for (int r = 0; r < length; r++) tx.drawn[lane].push_back(levels[r]);
      tx.drawn_lane[lane] = 1;
    endfunction
  endclass

  // One planned edge burst, with the threshold and window it needs
  class edge_request;
    string      name;
    edge_plan_t plans [LANES];
    int         straddle;
    int         threshold;
    int         k_periods;

    static function automatic edge_request make(string name, edge_plan_t plans [LANES], int straddle,
                                                int threshold = 0, int k_periods = 1);
      edge_request request;
      request = new();
      request.name = name;
      request.plans = plans;
      request.straddle = straddle;
      request.threshold = threshold;
      request.k_periods = k_periods;
      return request;
    endfunction
  endclass

  edge_request edge_requests [$];
  int          edge_weights [TEMPLATES][TEMPLATES];
  int          edge_scale;
  int          edge_sidelobe;
  int          edge_least;
  int          edge_base;
  longint      edge_s0;
  int          edge_count;

  // Probes at the acceptance edge, with every shift and with dc
  function automatic void plan_acceptance();
    edge_plan_t plans [LANES];
    for (int shift = 0; shift < 4; shift++) begin
      for (int lane = 0; lane < LANES; lane++) plans[lane] = edge_math::probe_plan(1, shift, lane + shift, 0);
      edge_requests.push_back(edge_request::make($sformatf("probes passing with no margin at shift %0d", shift), plans,
                                                 random.range(0, 31)));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) plans[other] = edge_math::plain();
      plans[lane] = edge_math::probe_plan(0, lane, lane + 1, 0);
      edge_requests.push_back(edge_request::make($sformatf("lane %0d probe failing by one at shift %0d", lane, lane),
                                                 plans, random.range(0, 31)));
    end

    // Probe means moved by dc
    for (int shift = 2; shift < 4; shift++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        plans[lane] = edge_math::probe_plan(1, shift, lane + 2 * shift, (lane + shift) % 2 ? -EDGE_DC : EDGE_DC);
      end
      edge_requests.push_back(edge_request::make($sformatf("probes with dc passing with no margin at shift %0d", shift),
                                                 plans, random.range(0, 31)));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) plans[other] = edge_math::plain();
      plans[lane] = edge_math::probe_plan(0, 2 + lane % 2, lane + 3, lane < 2 ? EDGE_DC : -EDGE_DC);
      edge_requests.push_back(edge_request::make($sformatf("lane %0d probe with dc failing by one", lane), plans,
                                                 random.range(0, 31)));
    end
  endfunction

  // Words at the edges of the anchor's loud and change tests
  function automatic void plan_anchors();
    edge_plan_t plans [LANES];
    for (int turn = 0; turn < 2; turn++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        plans[lane] = edge_math::plan((lane + turn) % 2 ? EDGE_CHANGE : EDGE_LOUD, 1);
      end
      edge_requests.push_back(edge_request::make("anchor words passing with no margin", plans, 5 + 2 * turn));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = EDGE_LOUD; kind <= EDGE_CHANGE; kind++) begin
        for (int other = 0; other < LANES; other++) plans[other] = edge_math::plain();
        plans[lane] = edge_math::plan(kind, 0);
        edge_requests.push_back(edge_request::make($sformatf("lane %0d anchor word failing the %0s test by one", lane,
                                                             kind == EDGE_LOUD ? "loud" : "change"),
                                                   plans, 3 + lane + 2 * kind));
      end
    end
  endfunction

  // Detection threshold at the metric of one lane's last pattern period, then one above it
  // That period has the fewest phases inverted that take its metric below every
  // other lane's, and only three pattern periods come before the inverted one, so
  // a miss there puts the detection after the inverted period, where no word can
  // anchor.
  function automatic void plan_thresholds();
    edge_plan_t plans [LANES];
    int         signs [CORRELATOR_TAPS];
    int         edge_metric;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) plans[other] = edge_math::plain();
      plans[lane] = edge_math::plan(EDGE_THRESHOLD, 1);
      plans[lane].mask = edge_math::lower_metric(cfg_core, lane, edge_least - 1, 1);
      edge_math::pattern(cfg_core, lane, plans[lane].mask, signs);
      edge_metric = edge_math::metric(cfg_core, signs, 0);
      $display("[%0d] edges: lane %0d last pattern period with %0d phases inverted, metric %0d", cycle, lane,
               $countones(plans[lane].mask), edge_metric);
      edge_requests.push_back(edge_request::make($sformatf("lane %0d threshold at its metric", lane), plans,
                                                 random.range(0, 31), edge_metric));
      plans[lane].pass = 0;
      edge_requests.push_back(edge_request::make($sformatf("lane %0d threshold one above its metric", lane), plans,
                                                 random.range(0, 31), edge_metric + 1));
    end
  endfunction

  // Reversal limit at S, then one step past it
  // Around the inverted period the lane's pattern has phases inverted until its
  // metric M is at most a quarter of every lane's, so that S = -2 M there, and the
  // threshold is set to 4 M, or 4 M + 2.
  function automatic void plan_reversals();
    edge_plan_t plans [LANES];
    int         signs [CORRELATOR_TAPS];
    int         near;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) plans[other] = edge_math::plain();
      plans[lane] = edge_math::plan(EDGE_REVERSAL, 1);
      plans[lane].mask = edge_math::lower_metric(cfg_core, lane, (edge_least - 2) / 4, 1);
      edge_math::pattern(cfg_core, lane, plans[lane].mask, signs);
      near = edge_math::metric(cfg_core, signs, 0);
      $display("[%0d] edges: lane %0d near the inverted period with %0d phases inverted, metric %0d, S %0d", cycle,
               lane, $countones(plans[lane].mask), near, -2 * near);
      edge_requests.push_back(edge_request::make($sformatf("lane %0d reversal at its limit", lane), plans,
                                                 random.range(0, 31), 4 * near));
      plans[lane].pass = 0;
      edge_requests.push_back(edge_request::make($sformatf("lane %0d reversal one step past its limit", lane), plans,
                                                 random.range(0, 31), 4 * near + 2));
    end

    // The same with each lane carrying the next lane's component, so that the
    // check sums of the lane's own template see a pattern that it does not match
    for (int lane = 0; lane < LANES; lane++) begin
      int component;
      component = (lane + 1) % LANES;
      for (int other = 0; other < LANES; other++) plans[other] = edge_math::plain();
      plans[lane] = edge_math::plan(EDGE_REVERSAL, 1);
      plans[lane].component = component;
      plans[lane].mask = edge_math::lower_metric(cfg_core, component, (edge_least - 2) / 4, 1);
      edge_math::pattern(cfg_core, component, plans[lane].mask, signs);
      near = edge_math::metric(cfg_core, signs, 0);
      $display("[%0d] edges: lane %0d with component %0d near the inverted period, metric %0d, S %0d", cycle,
               lane, component, near, -2 * near);
      edge_requests.push_back(edge_request::make($sformatf("lane %0d reversal of component %0d at its limit", lane,
                                                           component), plans, random.range(0, 31), 4 * near));
      plans[lane].pass = 0;
      edge_requests.push_back(edge_request::make($sformatf("lane %0d reversal of component %0d one step past its limit",
                                                           lane, component), plans, random.range(0, 31), 4 * near + 2));
    end
  endfunction

  // Probes at the acceptance edge with the longest window
  function automatic void plan_window();
    edge_plan_t plans [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      plans[lane] = edge_math::probe_plan(1, lane, lane + 2, lane < 2 ? 0 : lane % 2 ? EDGE_DC : -EDGE_DC);
    end
    edge_requests.push_back(edge_request::make($sformatf("probes passing with no margin, K %0d", EDGE_WINDOW), plans,
                                               random.range(0, 31), edge_base, EDGE_WINDOW));
    for (int other = 0; other < LANES; other++) plans[other] = edge_math::plain();
    plans[1] = edge_math::probe_plan(0, 2, 1, -EDGE_DC);
    edge_requests.push_back(edge_request::make($sformatf("lane 1 probe failing by one, K %0d", EDGE_WINDOW), plans,
                                               random.range(0, 31), edge_base, EDGE_WINDOW));
  endfunction

  // Commit the threshold and window of the next request once the bursts before it are done
  task automatic edge_configuration(edge_request request);
    config_t cfg;
    int      threshold;
    threshold = request.threshold > 0 ? request.threshold : int'(cfg_core.threshold);
    if (threshold != int'(cfg_core.threshold) || request.k_periods != int'(cfg_core.window) + 1) begin
      if (threshold <= edge_sidelobe) fail($sformatf("edges: threshold %0d at or below a sidelobe", threshold));
      wait_bursts_done(EDGE_LENGTH * (edge_count + 4));
      if (request.k_periods != int'(cfg_core.window) + 1) begin
        make_configuration(threshold, request.k_periods, 64, 1024, cfg);
        write_configuration(cfg, 1'b1);
      end else begin
        cfg = cfg_core;
        cfg.threshold = 13'(threshold);
        cfg_written = cfg;
        ahb_write(REG_THRESHOLD, 32'(threshold));
      end
      commit_configuration();
      edge_s0 = cycle + 40;
      edge_count = 0;
    end
    probe_weights(cfg_core, edge_weights, edge_scale);
  endtask

  // Send one edge burst; its inverted period starts the given number of samples into a word
  task automatic edge_burst(edge_request request);
    burst_record b;
    bit          refined;
    longint      probe [CORRELATOR_TAPS];
    longint      energy;
    int          changed;
    int          kept;
    int          earlier;
    int          length;
    int          k_periods;
    edge_plan_t  plan;
    k_periods = request.k_periods;
    length = EDGE_LENGTH + (k_periods > 1 ? 32 * k_periods : 0);
    b = plan_burst(edge_s0, 130 + edge_count % 100, length, 0, k_periods, EDGE_LEAD,
                   payload_for(length, k_periods, EDGE_LEAD), 0.0, 0.0, real'(EDGE_SIZE));
    b.use_defaults = 1;
    b.tx.start = SAMPLES * (b.tx.start / SAMPLES + 1)
               + ((request.straddle - CORRELATOR_TAPS * EDGE_LEAD) % SAMPLES + SAMPLES) % SAMPLES;
    b.tx.quiet_periods = int'(b.tx.preamble_periods());

    // The search must outlast a window that ends after the report
    b.search = rule_search(b) + EDGE_SLACK + (k_periods > 1 ? CORRELATOR_TAPS * k_periods - 70 : 0);
    b.edge_case = request.name;
    $display("[%0d] edges: burst %0d, %0s", cycle, b.id, request.name);
    refined = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      plan = request.plans[lane];
      if (!edge_math::place_probe(cfg_core, edge_weights, edge_scale, lane, plan, random, probe, energy)) begin
        fail($sformatf("edges: no probe at the acceptance edge for lane %0d of burst %0d", lane, b.id));
      end else if (plan.kind == EDGE_PROBE) begin
        $display("[%0d] edges: lane %0d probe %0s at shift %0d, peak %0d, dc %0d: energy %0d", cycle, lane,
                 plan.pass ? "passing with no margin" : "failing by one", plan.shift, plan.peak, plan.dc, energy);
      end
      edge_math::draw(cfg_core, b.tx, lane, plan, request.straddle, probe, random, changed, kept, earlier);
      if (plan.kind == EDGE_LOUD || plan.kind == EDGE_CHANGE) begin
        $display("[%0d] edges: lane %0d word across the inverted period: A %0d, U %0d, B %0d (2A - 3U %0d, 2B - A - U %0d)",
                 cycle, lane, changed, kept, earlier, 2 * changed - 3 * kept, 2 * earlier - changed - kept);
      end
      b.edge_report[lane] = plan.pass;
      b.edge_probe[lane] = plan.kind == EDGE_PROBE;
      b.edge_energy[lane] = energy;
      b.edge_shift[lane] = plan.shift;
      refined &= plan.pass;
    end
    b.edge_refined = refined;
    offer_grant(b, edge_count == 0 ? edge_s0 - 30 : edge_s0 - 150, 0);
    edge_s0 += length;
    edge_count++;
  endtask

  // Phase decision edges: acceptance and shift, anchor, threshold, reversal limit and window
  task automatic test_edges();
    config_t cfg;
    int      signs [CORRELATOR_TAPS];
    int      value;
    make_configuration(EDGE_BASE, 1, 64, 1024, cfg);

    // Every threshold must lie above the sidelobes and at most at every lane's metric
    edge_least = 0;
    edge_sidelobe = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      edge_math::pattern(cfg, lane, '0, signs);
      value = edge_math::metric(cfg, signs, 0);
      if (lane == 0 || value < edge_least) edge_least = value;
      value = edge_math::sidelobe(cfg, lane);
      if (value > edge_sidelobe) edge_sidelobe = value;
    end
    if (edge_sidelobe >= EDGE_BASE) cfg.threshold = 13'((edge_sidelobe + edge_least) / 2);
    edge_base = int'(cfg.threshold);
    bring_up(cfg);
    $display("[%0d] edges: least lane metric %0d, largest sidelobe %0d", cycle, edge_least, edge_sidelobe);
    if (edge_sidelobe >= edge_base || edge_base > edge_least) begin
      fail($sformatf("edges: no threshold between the sidelobe %0d and the lanes' metric %0d", edge_sidelobe,
                     edge_least));
    end

    plan_acceptance();
    plan_anchors();
    plan_thresholds();
    plan_reversals();
    plan_window();
    edge_s0 = cycle + 40;
    edge_count = 0;
    while (edge_requests.size() > 0) begin
      edge_configuration(edge_requests[0]);
      edge_burst(edge_requests.pop_front());
    end
    wait_bursts_done(EDGE_LENGTH * (edge_count + 4));
    check_counts("edges");
  endtask

  // Judge the edge bursts of the part: each must end as it was built
  // A lane built to pass must report and one built to fail must not, and a designed
  // probe must be decided with the energy and shift it was built for.
  function automatic void judge_edges(int first, int last);
    int    sent;
    int    wrong;
    int    unjudged;
    bit    bad;
    string outcome;
    string detail;
    burst_record judged [$];
    part_bursts(first, last, judged);
    sent = 0;
    wrong = 0;
    unjudged = 0;
    foreach (judged[i]) begin
      if (judged[i].edge_case == "") continue;
      sent++;
      if (judged[i].refined_swap < 0 && !judged[i].deadline_missed) begin
        unjudged++;
        $display("edges: burst %0d (%0s) still open", judged[i].id, judged[i].edge_case);
        continue;
      end
      outcome = judged[i].refined_swap >= 0 ? "refined" : "missed";
      bad = (judged[i].refined_swap >= 0) != judged[i].edge_refined;
      detail = "";
      for (int lane = 0; lane < LANES; lane++) begin
        if (judged[i].reversal_known[lane] != judged[i].edge_report[lane]) begin
          bad = 1;
          detail = {detail, $sformatf("; lane %0d %0s", lane,
                                      judged[i].reversal_known[lane] ? "reported" : "did not report")};
        end
        if (judged[i].edge_probe[lane] &&
            (!judged[i].decision_seen[lane] || judged[i].decision_energy[lane] != judged[i].edge_energy[lane] ||
             judged[i].decision_shift[lane] != judged[i].edge_shift[lane] ||
             judged[i].decision_accepted[lane] != judged[i].edge_report[lane])) begin
          bad = 1;
          detail = {detail, $sformatf("; lane %0d probe energy %0d shift %0d %0s, built for %0d at shift %0d", lane,
                                      judged[i].decision_energy[lane], judged[i].decision_shift[lane],
                                      judged[i].decision_accepted[lane] ? "accepted" : "rejected",
                                      judged[i].edge_energy[lane], judged[i].edge_shift[lane])};
        end
      end
      if (bad) wrong++;
      $display("edges: burst %0d (%0s) %0s%0s%0s", judged[i].id, judged[i].edge_case, outcome,
               bad ? ", not as built" : " as built", detail);
    end
    $display("FIGURE edges_bursts %0d", sent);
    $display("FIGURE edges_wrong_bursts %0d", wrong);
    $display("FIGURE edges_unjudged_bursts %0d", unjudged);
    if (wrong > 0) fail($sformatf("%0d of %0d edge bursts did not end as built", wrong, sent));
    if (finished && unjudged > 0) fail($sformatf("%0d edge bursts were still open when the part ended", unjudged));
  endfunction

  // Whether a burst's deadline has passed the estimators
  function automatic bit deadline_passed(burst_record b);
    return b.accepted >= 0 && cycle - STREAM_LATENCY - RESOLVE_DEPTH >= b.swap_read + b.search;
  endfunction

  function automatic bit all_reversed(burst_record b);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!b.reversal_known[lane]) return 0;
    end
    return 1;
  endfunction

  // Whether a lane owes the exact reversal, and why not
  // At the lane's template phase three successive valid leading periods must reach
  // the threshold, no leading period after them may turn its sign (R < 0), and the
  // inverted period must.
  function automatic bit lane_owed(burst_record b, int lane, output string reason);
    int lead;
    int first;
    lead = b.tx.lead_periods;
    for (int p = 0; p <= lead; p++) begin
      if (!b.period_seen[lane][p]) begin
        reason = $sformatf("period %0d not followed", p);
        return 0;
      end
    end
    first = -1;
    for (int p = 0; p + 2 < lead && first < 0; p++) begin
      first = p;
      for (int q = p; q < p + 3; q++) begin
        if (!b.period_valid[lane][q] || b.period_metric[lane][q] < b.threshold) first = -1;
      end
    end
    if (first < 0) begin
      reason = "no three successive valid leading periods reach the threshold";
      return 0;
    end
    for (int p = first + 3; p < lead; p++) begin
      if (b.period_turn[lane][p] < 0) begin
        reason = $sformatf("leading period %0d reverses (R %0d)", p, b.period_turn[lane][p]);
        return 0;
      end
    end
    if (b.period_turn[lane][lead] >= 0) begin
      reason = $sformatf("the inverted period does not reverse (R %0d)", b.period_turn[lane][lead]);
      return 0;
    end
    reason = "";
    return 1;
  endfunction

  // Leading and inverted periods of a lane, for the log
  function automatic string period_text(burst_record b, int lane);
    string text;
    text = "";
    for (int p = 0; p <= b.tx.lead_periods && p < PERIOD_NOTES; p++) begin
      text = {text, $sformatf(" %0s%0d/%0d", b.period_valid[lane][p] ? "" : "*", b.period_metric[lane][p],
                              b.period_turn[lane][p])};
    end
    return text;
  endfunction

  // Judge the sent bursts of one part on their lanes' reversals
  // Only an owed burst must be refined with every lane reversed at the end of its
  // inverted period. The judgement runs in the report, so that its list and figures
  // also come out when the error limit stops the run. A burst that is neither closed
  // nor known to be wrong at that point is counted as unjudged, which fails a run
  // that has finished.
  function automatic void judge_reversals(string name, int first, int last);
    int sent;
    int owed;
    int bad;
    int missed;
    int missed_owed;
    int unjudged;
    int bad_lanes;
    longint worst;
    longint error;
    bit wrong;
    bit lane_ok;
    bit burst_owed;
    string where;
    string reason;
    string reasons;
    burst_record judged [$];
    part_bursts(first, last, judged);
    sent = 0;
    owed = 0;
    bad = 0;
    missed = 0;
    missed_owed = 0;
    unjudged = 0;
    bad_lanes = 0;
    worst = 0;
    foreach (judged[i]) begin
      if (judged[i].tx == null) continue;
      sent++;
      where = $sformatf("theta %0.0f phi %0.0f", judged[i].tx.alpha * 180.0 / PI, judged[i].tx.theta * 180.0 / PI);
      if (judged[i].refined_swap < 0 && deadline_passed(judged[i])) missed++;

      // Decide what the burst is owed
      burst_owed = 1;
      reasons = "";
      for (int lane = 0; lane < LANES; lane++) begin
        lane_ok = lane_owed(judged[i], lane, reason);
        if (!lane_ok) begin
          burst_owed = 0;
          reasons = {reasons, $sformatf("; lane %0d: %0s", lane, reason)};
        end
      end
      if (!burst_owed) begin
        $display("%s: burst %0d (ONU %0d, %s) not owed the exact reversal%0s, %0s", name, judged[i].id,
                 judged[i].onu, where, reasons,
                 judged[i].refined_swap >= 0 ? "refined" : deadline_passed(judged[i]) ? "missed" : "open");
        for (int lane = 0; lane < LANES; lane++) begin
          $display("%s: burst %0d lane %0d metric/R by period:%0s", name, judged[i].id, lane,
                   period_text(judged[i], lane));
        end
        continue;
      end
      owed++;

      // An owed burst: every lane at the end of its inverted period, and refined
      wrong = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        error = judged[i].reversal_error[lane];
        if (judged[i].reversal_known[lane] && error != 0) begin
          bad_lanes++;
          wrong = 1;
          if (error > worst || -error > worst) worst = error < 0 ? -error : error;
          $display("%s: burst %0d lane %0d (%s) reversed %0d samples from the end of its inverted period",
                   name, judged[i].id, lane, where, error);
        end else if (!judged[i].reversal_known[lane] && deadline_passed(judged[i])) begin
          bad_lanes++;
          wrong = 1;
          $display("%s: burst %0d lane %0d (%s) never reversed", name, judged[i].id, lane, where);
        end
      end
      if (judged[i].refined_swap < 0 && deadline_passed(judged[i])) begin
        missed_owed++;
        wrong = 1;
        $display("%s: burst %0d (ONU %0d, %s) was owed and not refined", name, judged[i].id, judged[i].onu, where);
      end
      if (wrong) bad++;
      else if (judged[i].refined_swap < 0) unjudged++;
    end
    $display("FIGURE %s_bursts %0d", name, sent);
    $display("FIGURE %s_owed_bursts %0d", name, owed);
    $display("FIGURE %s_unjudged_bursts %0d", name, unjudged);
    $display("FIGURE %s_bad_bursts %0d", name, bad);
    $display("FIGURE %s_missed_bursts %0d", name, missed);
    $display("FIGURE %s_owed_missed_bursts %0d", name, missed_owed);
    $display("FIGURE %s_bad_lanes %0d", name, bad_lanes);
    $display("FIGURE %s_worst_reversal_error %0d", name, worst);
    if (bad > 0) begin
      fail($sformatf("%0d of %0d owed bursts were not refined with every lane reversed at the end of its inverted period",
                     bad, owed));
    end
    if (finished && unjudged > 0) begin
      fail($sformatf("%0d owed bursts were still open when the part ended", unjudged));
    end
  endfunction

  // Judge the part's grants without a burst: each must be closed as missed at its deadline
  // A grant whose lanes all reverse on noise is not missed at its deadline. Its
  // refined swap is seen only when the window ends before the deadline, because
  // the bench closes its estimators there.
  function automatic void judge_noise(int first, int last);
    int waiting;
    int unjudged;
    int missed;
    int reversed;
    int refined;
    burst_record judged [$];
    part_bursts(first, last, judged);
    waiting = 0;
    unjudged = 0;
    missed = 0;
    reversed = 0;
    refined = 0;

    // Count the grants not yet accepted
    foreach (grant_queue[i]) begin
      if (in_part(grant_queue[i], first, last)) waiting++;
    end
    if (offering != null && in_part(offering, first, last)) waiting++;

    foreach (judged[i]) begin
      if (all_reversed(judged[i])) begin
        reversed++;
        if (judged[i].refined_swap >= 0) refined++;
        $display("noise: burst %0d (ONU %0d) reversed on every lane (rev_pos %0d %0d %0d %0d), refined swap %s",
                 judged[i].id, judged[i].onu, judged[i].positions[0], judged[i].positions[1],
                 judged[i].positions[2], judged[i].positions[3], judged[i].refined_swap >= 0 ? "seen" : "not seen");
      end else if (judged[i].deadline_missed) begin
        missed++;
      end else begin
        unjudged++;
      end
    end
    $display("FIGURE noise_grants %0d", judged.size() + waiting);
    $display("FIGURE noise_unjudged_grants %0d", unjudged + waiting);
    $display("FIGURE noise_missed_grants %0d", missed);
    $display("FIGURE noise_reversed_grants %0d", reversed);
    $display("FIGURE noise_refined_grants %0d", refined);
    if (reversed > 0) begin
      fail($sformatf("%0d grants without a burst reversed on every lane by their deadline, %0d of them refined",
                     reversed, refined));
    end
    if (finished && unjudged + waiting > 0) begin
      fail($sformatf("%0d grants without a burst were not closed as missed when the part ended", unjudged + waiting));
    end
  endfunction

  // hresetn alone, released: wait for the edge E1 after it, then the given number of edges
  task automatic ahb_reset_pulse(int extra_edges);
    request_ahb_reset(0.3);
    while (hresetn && ahb_reset_request) @(posedge hclk);
    while (!hresetn) @(posedge hclk);
    hclk_wait(extra_edges);
  endtask

  // Wait for a grant to be accepted
  task automatic wait_accepted(burst_record b, string what);
    int waited;
    waited = 0;
    while (b.accepted < 0 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (b.accepted < 0) fail($sformatf("%s: grant %0d not accepted in %0d cycles", what, b.id, waited));
  endtask

  // hresetn alone leaves the core's view to the host: counts, STATUS, commands and clears right after it
  task automatic check_status_after_ahb_reset(config_t cfg);
    burst_record b;
    logic [31:0] data;
    logic error;
    bit aborted;
    row_t sentinel;
    row_t row;
    sentinel = {4{32'h3C3C_A5A5}};
    record_write(0, 0, sentinel);

    // Three grants with a lead of 2, closed as missed at acceptance
    for (int i = 0; i < 3; i++) begin
      b = plan_silent(cycle + 14, 60 + i, 200, 130);
      offer_grant(b, cycle + 12, 1);
      wait_accepted(b, "grant with a lead of 2");
      if (!b.lead_missed) fail($sformatf("grant %0d with a lead of 2 was not missed", b.id));
    end
    hclk_wait(40);
    ahb_expect(REG_MISSED_COUNT, 32'hFFFF, 32'(expected_missed), "MISSED_COUNT before hresetn");

    // A fourth miss as hresetn falls, then the counts and STATUS from the edge E2
    b = plan_silent(cycle + 14, 63, 200, 130);
    offer_grant(b, cycle + 12, 1);
    wait_accepted(b, "grant before hresetn");
    ahb_reset_pulse(0);
    ahb_expect(REG_MISSED_COUNT, 32'hFFFF, 32'(expected_missed), "MISSED_COUNT read from E2 after hresetn");
    ahb_read(REG_STATUS, data);
    if (data[1] !== 1'b0 || data[8] !== 1'b1) begin
      fail($sformatf("STATUS after hresetn is 0x%03h, expected CORE_RESET 0 and MISSED 1", data[10:0]));
    end
    $display("[%0d] after hresetn: MISSED_COUNT and STATUS read from E2", cycle);

    // Commands from E2 and from E3
    for (int late = 0; late < 2; late++) begin
      ahb_reset_pulse(late);
      ahb_transfer(1'b1, REG_CONFIG_COMMIT, 32'd1, 3'd2, data, error, aborted);
      if (error || aborted) fail($sformatf("CONFIG_COMMIT from E%0d after hresetn ended with ERROR", late + 2));
      core_wait(8);
      if (mac_grant_ready !== 1'b0) fail($sformatf("CONFIG_COMMIT from E%0d did not load GRANT_ENABLE 0", late + 2));

      ahb_reset_pulse(late);
      ahb_transfer(1'b1, REG_RECORD_CMD, 32'd1, 3'd2, data, error, aborted);
      if (error || aborted) begin
        fail($sformatf("RECORD_CMD read from E%0d after hresetn ended with ERROR", late + 2));
      end else begin
        for (int i = 0; i < 4; i++) begin
          ahb_read(REG_RECORD_DATA + 16'(4 * i), data);
          row[32*i +: 32] = data;
        end
        if (row !== sentinel) fail($sformatf("RECORD_CMD read from E%0d returned %h", late + 2, row));
      end
      $display("[%0d] after hresetn: commands from E%0d served", cycle, late + 2);
    end

    // STATUS_CLEAR from E2
    ahb_reset_pulse(0);
    ahb_write(REG_STATUS_CLEAR, 32'h7F0);
    hclk_wait(120);
    ahb_read(REG_STATUS, data);
    if (data[8] !== 1'b0) fail($sformatf("STATUS_CLEAR from E2 after hresetn left STATUS 0x%03h", data[10:0]));
    ahb_expect(REG_MISSED_COUNT, 32'hFFFF, 32'(expected_missed), "MISSED_COUNT after STATUS_CLEAR");

    // Service afterwards
    write_configuration(cfg, 1'b1);
    commit_configuration();
    traffic(1, cycle + 40, 200, 64, 130);
    wait_bursts_done(1500);
    hclk_wait(40);
    ahb_expect(REG_MISSED_COUNT, 32'hFFFF, 32'(expected_missed), "MISSED_COUNT at the end");
    ahb_read(REG_STATUS, data);
    if (data[8] !== 1'b0) fail("STATUS.MISSED set again without a miss");

    // A new miss sets MISSED again
    b = plan_silent(cycle + 14, 65, 200, 130);
    offer_grant(b, cycle + 12, 1);
    wait_accepted(b, "grant after STATUS_CLEAR");
    check_counts("a miss after STATUS_CLEAR");
  endtask

  // Start CONFIG_COMMIT and cut it with hresetn the given number of core cycles after its address phase
  task automatic cut_commit(int delay);
    request_write = 1'b1;
    request_address = REG_CONFIG_COMMIT;
    request_data = 32'd1;
    request_size = 3'd2;
    ahb_request = 1'b1;
    do @(posedge hclk); while (!(ahb_htrans == 2'b10 && ahb_haddr == REG_CONFIG_COMMIT));
    core_wait(delay);
    request_ahb_reset(0.0);
    wait (!ahb_request);
    if (!reply_aborted) fail($sformatf("CONFIG_COMMIT ended %0d core cycles after its write, before hresetn", delay));
    while (!hresetn || ahb_reset_request) @(posedge hclk);
    $display("[%0d] CONFIG_COMMIT cut by hresetn %0d core cycles after its write", cycle, delay);
  endtask

  // hresetn during CONFIG_COMMIT: the core keeps the committed configuration
  task automatic check_commit_cut_by_ahb_reset(config_t cfg);
    burst_record b;
    longint s0;
    int delays [3];
    delays = '{10, 45, 80};
    cfg.threshold = 13'd1200;
    write_configuration(cfg, 1'b1);
    commit_configuration();

    // Waiting for the shadows of a burst
    foreach (delays[i]) begin
      cfg.threshold = 13'(1100 + 150 * i);
      ahb_write(REG_THRESHOLD, 32'(cfg.threshold));
      cfg_written = cfg;
      s0 = cycle + 60;
      b = plan_burst(s0, 70 + i, 260, 230, 1, 6, payload_for(260, 1, 6), 0.0, 40.0 * real'(i), 56.0);
      offer_grant(b, s0 - 30, 0);
      wait_accepted(b, "grant before the commit");
      cut_commit(delays[i]);

      // Commit again at once, which must wait for the cut commit and then load its own values
      if (i == 1) begin
        cfg.threshold = cfg.threshold + 13'd25;
        write_configuration(cfg, 1'b1);
        commit_configuration();
      end
      wait_bursts_done(1500);
      cfg_core = cfg_written;
      core_wait(400);
      s0 = cycle + 60;
      b = plan_burst(s0, 80 + i, 260, 230, 1, 6, payload_for(260, 1, 6), 0.0, 90.0, 56.0);
      offer_grant(b, s0 - 30, 0);
      wait_accepted(b, "grant after a commit cut by hresetn");
      wait_bursts_done(1500);
      write_configuration(cfg, 1'b1);
    end

    // With no burst to wait for
    cfg.threshold = 13'd1250;
    write_configuration(cfg, 1'b1);
    cut_commit(8);
    core_wait(200);
    cfg_core = cfg_written;
    core_wait(400);
    s0 = cycle + 60;
    b = plan_burst(s0, 85, 260, 230, 1, 6, payload_for(260, 1, 6), 0.0, 130.0, 56.0);
    offer_grant(b, s0 - 30, 0);
    wait_accepted(b, "grant after an idle commit cut by hresetn");
    wait_bursts_done(1500);
    check_counts("AHB resets during commits");
  endtask

  // A core reset that falls in the cycle of a grant clears mac_grant_ready at the next edge
  // One that falls in the cycle of a seed beat clears the equalizer ports from the edge after.
  task automatic check_core_reset_at_port_edge();
    burst_record b;
    longint s0;
    real offsets [3];
    offsets = '{0.01, 0.1, 0.3};

    // Grants offered at edge c, core_rst_n falling after it
    foreach (offsets[i]) begin
      while (mac_grant_ready !== 1'b1) @(posedge core_clk);
      b = plan_silent(cycle + 60, 90 + i, 200, 130);
      offer_grant(b, cycle + 1, 1);
      @(posedge mac_grant_valid);
      #(offsets[i]);
      $display("[%0d] core reset %0.3f ns after the edge that offers grant %0d", cycle, offsets[i], b.id);
      assert_core_reset(16);
      wait_resets_released();
      wait_store_ready();
      commit_configuration();
      wait_aligned();
    end

    // Seed beats offered at edge c
    s0 = cycle + 60;
    b = plan_burst(s0, 95, 200, 130, 1, 6, payload_for(200, 1, 6), 0.0, 20.0, 56.0);
    offer_grant(b, s0 - 40, 0);
    @(posedge eq_tap_out_valid);
    #0.01;
    $display("[%0d] core reset 0.010 ns after the edge that offers a seed beat", cycle);
    assert_core_reset(16);
    wait_resets_released();
    wait_store_ready();
    commit_configuration();
    wait_aligned();

    // Service afterwards
    traffic(1, cycle + 40, 200, 96, 130);
    wait_bursts_done(1500);
    check_counts("core resets at a port edge");
  endtask

  // Plusargs, defaults and the run
  initial begin
    errors = 0;
    cycle = 0;
    hcycle = 0;
    finished = 0;
    powered = 0;
    stopping = 0;
    close_cycle = -1;
    close_id = -1;
    strict_ready = 0;
    core_released = 0;
    burst_count = 0;
    offering = null;
    tap_in_sending = null;
    tap_out_busy = 0;
    tap_in_idle = 0;
    measuring = 0;
    valid_cycles = 0;
    measured_cycles = 0;
    worst_refine = 0;
    worst_tap_offer = 0;
    verified_lead_nine = 0;
    bursts_refined = 0;
    words_checked = 0;
    core_reset_edges = 0;
    core_reset_fell = 0.0;
    core_configured = 0;
    commit_started = 0;
    expected_missed = 0;
    expected_dropped = 0;
    expected_lost = 0;
    tap_out_ready_rate = 0.8;
    tap_in_valid_rate = 0.7;
    first_part = -1;
    last_part = -1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.711111;
    hclk_half = 1.0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_half[lane] = core_period / 2.0;
      lane_phase[lane] = core_period * (0.13 + 0.24 * lane);
      lane_words[lane] = 0;
      resolved_upto[lane] = -1;
      last_read[lane] = -1;
      last_read_cycle[lane] = -1;
      lane_reacquire[lane] = 1;
      lane_release[lane] = 0;
      slips_allowed[lane] = 0;
      slips_seen[lane] = 0;
      repeats_seen[lane] = 0;
      expect_slip[lane] = 0;
      search[lane] = new();
    end
    for (int onu = 0; onu < ONUS; onu++) taps_committed_at[onu] = -1;
    for (int part = 0; part < PARTS; part++) begin
      part_started[part] = 0;
      part_first[part] = 0;
      part_end[part] = -1;
    end
    source = new(seed);
    random = new(seed + 1000);
    store = new();
    base_state = default_state();

    // Idle inputs
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd3;
    ahb_hwdata = '0;
    mac_grant_valid = 1'b0;
    mac_grant_data = '0;
    eq_tap_out_ready = 1'b0;
    eq_tap_in_valid = 1'b0;
    eq_tap_in_data = '0;
    eq_tap_in_onu = '0;
    adc_data0 = '0;
    adc_data1 = '0;
    adc_data2 = '0;
    adc_data3 = '0;

    core_hold = 0;
    ahb_hold = 0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hold[lane] = 0;
      set_lane_reset(lane, 1'b0);
    end

    $display("[0] bench test %s seed %0d, core period %0.6f ns", test_name, seed, core_period);
    power_up();
    case (test_name)
      "workload": test_workload();
      "mixing": test_mixing();
      "missed": test_missed();
      "skew": test_skew();
      "lane_reset": test_lane_reset();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "reset_sweep": test_reset_sweep();
      "writeback": test_writeback();
      "late_taps": test_late_taps();
      "tap_handshake": test_tap_handshake();
      "taps": test_taps();
      "control": test_control();
      "rotation": first_part = PART_ROTATION;
      "rotation_dc": first_part = PART_ROTATION_DC;
      "quiet": first_part = PART_QUIET;
      "quiet_long": first_part = PART_QUIET_LONG;
      "edges": first_part = PART_EDGES;
      "noise": first_part = PART_NOISE;
      "detection": begin
        first_part = 0;
        last_part = PARTS - 1;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Run the detection parts from one call, which the simulator then builds once
    if (first_part >= 0 && last_part < 0) last_part = first_part;
    for (int part = first_part; part >= 0 && part <= last_part; part++) run_part(part);
    finished = 1;
    report();
    $finish;
  end

  // Watchdog
  initial begin
    #30000;
    fail("watchdog: the test did not finish in 30 us");
    report();
    $finish;
  end

  // Figures and verdict
  function automatic void report();
    // Keep the failures of the judgements below from starting a second report
    stopping = 1;
    $display("[%0d] %0d output words checked, %0d bursts refined", cycle, words_checked, bursts_refined);
    if (test_name == "workload") begin
      if (measured_cycles > 0) begin
        if (valid_cycles == measured_cycles) begin
          $display("FIGURE samples_per_cycle 128");
        end else begin
          $display("FIGURE samples_per_cycle %0.3f", 128.0 * real'(valid_cycles) / real'(measured_cycles));
        end
      end
      $display("FIGURE refine_latency_cycles %0d", worst_refine);
      $display("FIGURE seed_latency_cycles %0d", worst_tap_offer > verified_lead_nine ? worst_tap_offer
                                                                                     : verified_lead_nine);
    end

    // Judge each detection part of the test, and fail one that never started
    for (int part = 0; part < PARTS; part++) begin
      if (test_name != "detection" && test_name != part_name(part)) continue;
      if (!part_started[part]) fail($sformatf("%s: the part did not run", part_name(part)));
      else if (part == PART_NOISE) judge_noise(part_first[part], part_last(part));
      else if (part == PART_EDGES) judge_edges(part_first[part], part_last(part));
      else judge_reversals(part_name(part), part_first[part], part_last(part));
    end
    if (!finished) errors++;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
  endfunction

endmodule
