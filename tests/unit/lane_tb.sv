// Lane partition unit bench

module lane_tb;

  import bacq_pkg::*;

  localparam int TAPS = CORRELATOR_TAPS;
  localparam int MAX_CYCLES = 6000;
  localparam int THRESHOLD = 1200;

  logic                   core_clk = 1'b0;
  logic                   lane_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   lane_rst_n = 1'b0;
  logic [WORD_BITS-1:0]   adc_data = '0;
  logic                   cfg_valid = 1'b0;
  logic [CFG_BEAT-1:0]    cfg_data = '0;
  logic                   coef_valid = 1'b0;
  logic [DC_BITS-1:0]     coef_dc = '0;
  logic [GAIN_BITS-1:0]   coef_gain = '0;
  logic [SKEW_BITS-1:0]   coef_skew = '0;
  logic                   coef_swap = 1'b0;
  logic                   search_open = 1'b0;
  logic [LANE_CHAINS-1:0] scan_out;
  logic [WORD_BITS-1:0]   sample_data;
  logic                   sample_valid;
  logic                   sample_swap;
  logic                   rev_valid;
  logic [POS_BITS-1:0]    rev_pos;
  logic                   sum_valid;
  logic [SUM_BITS-1:0]    sum_data;
  logic                   slip_event;

  always #5 core_clk = ~core_clk;

  initial begin
    #3;
    forever #5 lane_clk = ~lane_clk;
  end

  bacq_lane dut (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .adc_data     (adc_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .cfg_valid    (cfg_valid),
    .cfg_data     (cfg_data),
    .coef_valid   (coef_valid),
    .coef_dc      (coef_dc),
    .coef_gain    (coef_gain),
    .coef_skew    (coef_skew),
    .coef_swap    (coef_swap),
    .search_open  (search_open),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_swap  (sample_swap),
    .rev_valid    (rev_valid),
    .rev_pos      (rev_pos),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .slip_event   (slip_event)
  );

  // Stimulus state
  logic [TAPS-1:0] templates [TEMPLATES];
  int              weight [TEMPLATES];
  int              lane_word = 0;
  int              preamble_start = -1;
  int              blank_periods = 0;
  int              normal_periods = 6;
  int              total_periods = 82;
  int              amplitude = 24;
  int              noise = 6;

  // Recorded stream, one entry per core cycle
  logic [WORD_BITS-1:0] read_word [MAX_CYCLES];
  logic                 read_ok [MAX_CYCLES];
  int                   active_dc [MAX_CYCLES];
  int                   active_gain [MAX_CYCLES];
  int                   active_skew [MAX_CYCLES];
  int                   raw [MAX_CYCLES][SAMPLES];
  int                   corrected [MAX_CYCLES][SAMPLES];
  int                   cycle = 0;
  int                   reset_cycle = -1;
  int                   swap_cycle = -100;
  int                   open_cycle = -100;
  int                   errors = 0;
  int                   checks = 0;

  int                   dc_now = 0;
  int                   gain_now = 128;
  int                   skew_now = 0;
  int                   dc_next = 0;
  int                   gain_next = 128;
  int                   skew_next = 0;

  int                   rev_seen = -1;
  int                   rev_cycle_seen = -1;
  int                   sum_cycle_seen = -1;
  int                   sums_seen [SUM_WORDS];
  int                   sum_count = 0;

  task automatic fail(input string what);
    errors++;
    $error("lane_tb: %s", what);
  endtask

  // Make one ADC sample
  function automatic int sample_at(input int m);
    int value;
    value = $urandom_range(2 * noise) - noise;
    if (preamble_start >= 0 && m >= preamble_start) begin
      int period;
      int phase;
      int sum;
      period = (m - preamble_start) / TAPS;
      phase = (m - preamble_start) % TAPS;
      if (period >= blank_periods && period < total_periods) begin
        sum = 0;
        for (int j = 0; j < TEMPLATES; j++)
          sum += templates[j][phase] ? weight[j] : -weight[j];
        if (period == normal_periods)
          sum = -sum;
        value += sum * amplitude / 8;
      end
    end
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return value;
  endfunction

  // Drive the ADC on the lane clock
  always @(posedge lane_clk) begin
    logic [WORD_BITS-1:0] word;
    for (int k = 0; k < SAMPLES; k++)
      word[8*k +: 8] = 8'(sample_at(SAMPLES * lane_word + k));
    adc_data <= #1 word;
    lane_word++;
  end

  // Model deskew and correction for the word read in cycle t
  function automatic int saturate(input int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  task automatic model_word(input int t);
    int window [3*SAMPLES];
    for (int w = 0; w < 3; w++) begin
      for (int k = 0; k < SAMPLES; k++) begin
        if (t - 2 + w >= 0)
          window[SAMPLES*w + k] = int'(signed'(read_word[t - 2 + w][8*k +: 8]));
        else
          window[SAMPLES*w + k] = 0;
      end
    end
    for (int k = 0; k < SAMPLES; k++) begin
      int x;
      int p;
      x = window[64 + k - active_skew[t]];
      raw[t][k] = x;
      p = (4 * x - active_dc[t]) * active_gain[t];
      corrected[t][k] = saturate((p + 256) >>> 9);
    end
  endtask

  // Record the stream and check the sample port
  always @(negedge core_clk) begin
    if (reset_cycle < 0 && dut.rst_n)
      reset_cycle = cycle;
    if (cycle < MAX_CYCLES) begin
      read_word[cycle] = dut.u_elastic.read_data;
      read_ok[cycle] = dut.u_elastic.read_valid;
      if (cycle == swap_cycle + 2) begin
        dc_now = dc_next;
        gain_now = gain_next;
        skew_now = skew_next;
      end
      active_dc[cycle] = dc_now;
      active_gain[cycle] = gain_now;
      active_skew[cycle] = skew_now;
      model_word(cycle);
      if (reset_cycle >= 0 && cycle >= reset_cycle + 8) begin
        int t;
        logic [WORD_BITS-1:0] expected;
        t = cycle - 6;
        for (int k = 0; k < SAMPLES; k++)
          expected[8*k +: 8] = read_ok[t] ? 8'(corrected[t][k]) : 8'd0;
        checks++;
        if (sample_valid !== read_ok[t])
          fail($sformatf("cycle %0d: sample_valid %b, expected %b", cycle, sample_valid, read_ok[t]));
        else if (sample_data !== expected)
          fail($sformatf("cycle %0d: sample_data differs from the model", cycle));
        if (sample_swap !== (t == swap_cycle + 2))
          fail($sformatf("cycle %0d: sample_swap %b", cycle, sample_swap));
      end
    end
    if (rev_valid) begin
      if (rev_seen >= 0)
        fail("second rev_valid in one search");
      rev_seen = rev_pos;
      rev_cycle_seen = cycle;
    end
    if (sum_valid) begin
      if (sum_count == 0)
        sum_cycle_seen = cycle;
      if (sum_count < SUM_WORDS)
        sums_seen[sum_count] = int'(signed'(sum_data));
      sum_count++;
    end
    cycle++;
  end

  // Reference of detection, reversal and window sums
  function automatic int index_of(input int t, input int k);
    return SAMPLES * (t + 2 - reset_cycle) + k;
  endfunction

  function automatic int correlation(input int t, input int k, input int j);
    int sum;
    sum = 0;
    for (int i = 0; i < TAPS; i++) begin
      int position;
      int word;
      int offset;
      position = SAMPLES * t + k - 44 + i;
      word = position / SAMPLES;
      offset = position % SAMPLES;
      if ((corrected[word][offset] >= 0) == templates[j][i])
        sum++;
      else
        sum--;
    end
    return sum;
  endfunction

  task automatic reference(input int window_k, output int expected_rev, output int expected_sums [SUM_WORDS], output int rev_cycle, output int last_cycle);
    int counter [TAPS];
    int det_t;
    int det_k;
    int rev_t;
    int rev_k;
    int best;
    int n;
    int n_rev;
    det_t = -1;
    det_k = -1;
    rev_t = -1;
    rev_k = -1;
    for (int p = 0; p < TAPS; p++)
      counter[p] = 0;

    // Find the detection
    for (int t = open_cycle + 4; t < cycle - 20 && det_t < 0; t++) begin
      best = -1;
      for (int k = 0; k < SAMPLES; k++) begin
        int metric;
        int phase;
        metric = 0;
        for (int j = 0; j < TEMPLATES; j++)
          metric += correlation(t, k, j) ** 2;
        phase = index_of(t, k) % TAPS;
        if (!read_ok[t])
          continue;
        if (metric >= THRESHOLD) begin
          if (counter[phase] == 2 && metric > best) begin
            best = metric;
            det_k = k;
          end
          if (counter[phase] < 3)
            counter[phase]++;
        end else begin
          counter[phase] = 0;
        end
      end
      if (det_k >= 0)
        det_t = t;
    end

    // Find the reversal
    if (det_t >= 0) begin
      n = SAMPLES * det_t + det_k;
      for (int m = 1; m < 200 && rev_t < 0; m++) begin
        int r;
        int t_now;
        int k_now;
        int t_before;
        int k_before;
        t_now = (n + TAPS * m) / SAMPLES;
        k_now = (n + TAPS * m) % SAMPLES;
        t_before = (n + TAPS * (m - 1)) / SAMPLES;
        k_before = (n + TAPS * (m - 1)) % SAMPLES;
        if (t_now >= cycle - 20)
          break;
        r = 0;
        for (int j = 0; j < TEMPLATES; j++)
          r += correlation(t_now, k_now, j) * correlation(t_before, k_before, j);
        if (r < 0) begin
          rev_t = t_now;
          rev_k = k_now;
        end
      end
    end

    expected_rev = -1;
    rev_cycle = rev_t;
    last_cycle = -1;
    for (int i = 0; i < SUM_WORDS; i++)
      expected_sums[i] = 0;
    if (rev_t < 0)
      return;
    expected_rev = index_of(rev_t, rev_k) % 65536;
    $display("lane_tb: reference n_det at read cycle %0d offset %0d, n_rev at read cycle %0d offset %0d", det_t, det_k, rev_t, rev_k);

    // Sum the window
    n_rev = SAMPLES * rev_t + rev_k;
    last_cycle = (n_rev + 360 + 1440 * window_k) / SAMPLES;
    for (int m = n_rev + 361; m <= n_rev + 360 + 1440 * window_k; m++) begin
      int x;
      int phase;
      x = raw[m / SAMPLES][m % SAMPLES];
      phase = (m - n_rev - 1) % TAPS;
      expected_sums[0] += x;
      for (int j = 0; j < TEMPLATES; j++)
        expected_sums[j + 1] += templates[j][phase] ? x : -x;
    end
  endtask

  // Step to the next cycle
  // Inputs change 2 time units after the rising edge, while the recorder
  // already counts the new cycle.
  task automatic next_cycle();
    @(posedge core_clk);
    #2;
  endtask

  // Drive the control ports
  task automatic load_config(input int window_code);
    logic [CFG_BEATS*CFG_BEAT-1:0] chain;
    chain = '0;
    for (int j = 0; j < TEMPLATES; j++)
      chain[TAPS*j +: TAPS] = templates[j];
    chain[TEMPLATES*TAPS +: THRESHOLD_BITS] = THRESHOLD_BITS'(THRESHOLD);
    chain[TEMPLATES*TAPS + THRESHOLD_BITS +: WINDOW_BITS] = WINDOW_BITS'(window_code);
    for (int i = 0; i < CFG_BEATS; i++) begin
      next_cycle();
      cfg_valid <= 1'b1;
      cfg_data <= chain[CFG_BEAT*i +: CFG_BEAT];
      next_cycle();
      cfg_valid <= 1'b0;
    end
  endtask

  task automatic swap_to(input int dc, input int gain, input int skew, input bit same_cycle);
    next_cycle();
    coef_valid <= 1'b1;
    coef_dc <= DC_BITS'(dc);
    coef_gain <= GAIN_BITS'(gain);
    coef_skew <= SKEW_BITS'(skew);
    dc_next = dc;
    gain_next = gain;
    skew_next = skew;
    if (!same_cycle) begin
      next_cycle();
      coef_valid <= 1'b0;
    end
    coef_swap <= 1'b1;
    swap_cycle = cycle;
    next_cycle();
    coef_valid <= 1'b0;
    coef_swap <= 1'b0;
  endtask

  task automatic run_burst(input string name, input int window_code, input int start_delay, input int blank, input bit close_early);
    int expected_rev;
    int expected_sums [SUM_WORDS];
    int rev_cycle;
    int last_cycle;
    int wait_cycles;
    $display("lane_tb: burst %s", name);
    load_config(window_code);
    rev_seen = -1;
    sum_count = 0;
    blank_periods = blank;
    normal_periods = 6;
    total_periods = 6 + 1 + 8 + 32 * (window_code + 1) + 35;
    next_cycle();
    search_open <= 1'b1;
    open_cycle = cycle;
    preamble_start = SAMPLES * (lane_word + 4) + start_delay;
    wait_cycles = (TAPS * total_periods) / SAMPLES + 60;
    if (close_early) begin
      repeat ((TAPS * (6 + 1 + 8 + 10)) / SAMPLES + 12) next_cycle();
      search_open <= 1'b0;
      repeat (wait_cycles) next_cycle();
      if (sum_count != 0)
        fail($sformatf("%s: sums sent after the search closed", name));
      checks++;
      preamble_start = -1;
      return;
    end
    repeat (wait_cycles) next_cycle();
    search_open <= 1'b0;
    preamble_start = -1;
    reference(window_code + 1, expected_rev, expected_sums, rev_cycle, last_cycle);
    if (rev_cycle >= 0)
      $display("lane_tb: rev_valid %0d cycles and the first sum %0d cycles after the deskew output of their words", rev_cycle_seen - rev_cycle - 2, sum_cycle_seen - last_cycle - 2);
    checks++;
    if (expected_rev < 0)
      fail($sformatf("%s: the reference found no reversal", name));
    else if (rev_seen != expected_rev)
      fail($sformatf("%s: rev_pos %0d, expected %0d", name, rev_seen, expected_rev));
    checks++;
    if (sum_count != SUM_WORDS)
      fail($sformatf("%s: %0d sum words, expected %0d", name, sum_count, SUM_WORDS));
    for (int i = 0; i < SUM_WORDS; i++) begin
      checks++;
      if (sums_seen[i] != expected_sums[i])
        fail($sformatf("%s: sum %0d is %0d, expected %0d", name, i, sums_seen[i], expected_sums[i]));
    end
    repeat (10) next_cycle();
  endtask

  initial begin
    for (int j = 0; j < TEMPLATES; j++) begin
      templates[j] = {$urandom(), $urandom()};
      templates[j] = templates[j] & {TAPS{1'b1}};
    end
    weight[0] = 8;
    weight[1] = 3;
    weight[2] = -2;
    weight[3] = 1;

    // Release the resets
    $display("lane_tb: reset");
    repeat (20) next_cycle();
    lane_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    repeat (30) next_cycle();
    if (!read_ok[cycle - 1])
      fail("elastic buffer did not centre");

    // Load the configuration and swap in coefficients
    $display("lane_tb: configuration and coefficients");
    swap_to(12, 200, 13, 1'b0);
    repeat (20) next_cycle();
    swap_to(-8, 150, 0, 1'b1);
    repeat (20) next_cycle();

    run_burst("normal", 1, 7, 0, 1'b0);
    run_burst("late detection", 0, 19, 3, 1'b0);
    run_burst("late detection, other offset", 0, 3, 3, 1'b0);
    swap_to(4, 128, 21, 1'b0);
    repeat (10) next_cycle();
    run_burst("skewed", 0, 28, 1, 1'b0);
    run_burst("longest window", 3, 30, 2, 1'b0);
    run_burst("closed early", 0, 11, 0, 1'b1);

    if (errors == 0) begin
      $display("lane_tb: %0d passed, 0 failed", checks);
      $display("BENCH PASS");
    end else begin
      $display("lane_tb: %0d passed, %0d failed", checks - errors, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a bench that no longer makes progress
  initial begin
    #(10 * MAX_CYCLES);
    $error("lane_tb: watchdog after %0d cycles", MAX_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
