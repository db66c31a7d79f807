// Lane partition unit bench

`timescale 1ns/1ps

module lane_tb;

  import bacq_pkg::*;
  import bacq_model_pkg::*;

  localparam int TAPS = CORRELATOR_TAPS;
  localparam int MAX_CYCLES = 40000;

  // Probe shapes
  localparam int PROBE_PLAIN = 0;
  localparam int PROBE_PASS = 1;
  localparam int PROBE_FAIL = 2;

  // Outcomes a burst is built for
  localparam int OUTCOME_DERIVED = 0;
  localparam int OUTCOME_REVERSAL = 1;
  localparam int OUTCOME_RESTART = 2;
  localparam int OUTCOME_NONE = 3;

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

  // Clocks of one period, the lane clock 0.3 of a period late
  real period = 0.711111;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.711111;
    forever #(period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.3 * period);
    forever #(period / 2.0) lane_clk = ~lane_clk;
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
  config_t         cfg;
  lane_search      search;
  bit              searching = 1'b0;
  int              weight [TEMPLATES];
  int              lane_word = 0;
  int              preamble_start = -1;
  int              blank_periods = 0;
  int              normal_periods = 6;
  int              total_periods = 82;
  int              amplitude = 24;
  int              noise = 6;
  int              threshold = 1200;

  // Burst shape beyond the plain preamble
  // The phases in the mask are inverted in the two periods either side of the
  // inverted one and in that one. A forced sample replaces the ADC sample of
  // that index, without noise.
  logic [TAPS-1:0] near_mask = '0;
  int              late_period = -1;
  int              late_dc = 0;
  int              lead_periods = 6;
  int              flip_period = -1;
  int              flip_phase = -1;
  int              outcome = OUTCOME_DERIVED;
  int              probe_mode = PROBE_PLAIN;
  bit              probe_placed = 1'b0;
  bit              anchor_edge = 1'b0;
  int              forced [int];
  int unsigned     random_state = 32'h2545f491;

  // ADC words as driven, and the read cycle of word 0 once the lane has centred
  logic [WORD_BITS-1:0] adc_word [MAX_CYCLES];
  int                   read_latency = -1;
  int                   first_read = -1;
  int                   release_cycle = -1;
  int                   word_offset = -1;

  // Recorded stream, one entry per core cycle
  logic [WORD_BITS-1:0] read_word [MAX_CYCLES];
  logic                 read_ok [MAX_CYCLES];
  int                   active_dc [MAX_CYCLES];
  int                   active_gain [MAX_CYCLES];
  int                   active_skew [MAX_CYCLES];
  int                   raw [MAX_CYCLES][SAMPLES];
  int                   corrected [MAX_CYCLES][SAMPLES];
  int                   cycle = 0;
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
  int                   sum_cycle_last = -1;
  int                   sums_seen [SUM_WORDS];
  int                   sum_count = 0;

  task automatic fail(input string what);
    errors++;
    $error("lane_tb: %s", what);
  endtask

  // Draw from the bench's own generator
  // A fixed sequence keeps every crafted case the same whatever seed the
  // simulator is given.
  function automatic int random_range(input int low, input int high);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return low + int'((random_state >> 8) % (high - low + 1));
  endfunction

  function automatic int clip(input int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic int template_sum_at(input int phase);
    int sum;
    sum = 0;
    for (int j = 0; j < TEMPLATES; j++)
      sum += templates[j][phase] ? weight[j] : -weight[j];
    return sum;
  endfunction

  // Make the noise-free part of one ADC sample
  function automatic int signal_at(input int m);
    int value;
    value = 0;
    if (preamble_start >= 0 && m >= preamble_start) begin
      int period;
      int phase;
      int sum;
      period = (m - preamble_start) / TAPS;
      phase = (m - preamble_start) % TAPS;
      if (period >= blank_periods && period < total_periods) begin
        sum = template_sum_at(phase);
        if (period == normal_periods)
          sum = -sum;
        if (period == flip_period && phase == flip_phase)
          sum = -sum;
        if (near_mask[phase] && period >= normal_periods - 2 && period <= normal_periods + 2)
          sum = -sum;
        value += sum * amplitude / 8;
        if (late_period >= 0 && period >= late_period)
          value += late_dc;
      end
    end
    return value;
  endfunction

  // Make one ADC sample
  function automatic int sample_at(input int m);
    if (forced.exists(m))
      return clip(forced[m]);
    return clip(random_range(-noise, noise) + signal_at(m));
  endfunction

  // Drive the ADC on the lane clock
  always @(posedge lane_clk) begin
    logic [WORD_BITS-1:0] word;
    for (int k = 0; k < SAMPLES; k++)
      word[8*k +: 8] = 8'(sample_at(SAMPLES * lane_word + k));
    adc_data <= #(0.1 * period) word;
    if (lane_word < MAX_CYCLES)
      adc_word[lane_word] = word;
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

  // Find the read order from the first valid word
  // Until the first swap the lane passes words unchanged (dc 0, gain 1, skew 0), so the
  // first valid output word names the ADC word read six cycles before. The clocks have
  // equal rates, so every later cycle reads the next word.
  task automatic find_read_order();
    for (int w = lane_word - 1; w >= 0 && w >= lane_word - 40 && read_latency < 0; w--) begin
      if (adc_word[w] === sample_data) begin
        first_read = cycle - 6;
        read_latency = first_read - w;
      end
    end
    if (read_latency < 0) begin
      fail($sformatf("cycle %0d: the first valid output word is no ADC word", cycle));
      return;
    end
    $display("lane_tb: word read in cycle %0d is ADC word %0d", first_read, first_read - read_latency);
    for (int t = first_read; t < cycle; t++) begin
      read_word[t] = adc_word[t - read_latency];
      read_ok[t] = 1'b1;
      model_word(t);
    end
  endtask

  // Record the stream and check the sample port
  always @(negedge core_clk) begin
    if (cycle < MAX_CYCLES) begin
      if (read_latency < 0 && sample_valid === 1'b1 && release_cycle >= 0)
        find_read_order();
      read_ok[cycle] = read_latency >= 0;
      read_word[cycle] = read_ok[cycle] ? adc_word[cycle - read_latency] : '0;
      if (cycle == swap_cycle + 2) begin
        dc_now = dc_next;
        gain_now = gain_next;
        skew_now = skew_next;
      end
      active_dc[cycle] = dc_now;
      active_gain[cycle] = gain_now;
      active_skew[cycle] = skew_now;
      model_word(cycle);
      if (release_cycle >= 0 && cycle >= release_cycle + 8 && slip_event !== 1'b0)
        fail($sformatf("cycle %0d: slip_event with equal clock rates", cycle));

      // Hold the marks low from reset until the stream check starts
      if (cycle >= 4 && (release_cycle < 0 || cycle < release_cycle + 8)) begin
        if (sample_swap !== 1'b0 || rev_valid !== 1'b0 || sum_valid !== 1'b0)
          fail($sformatf("cycle %0d: sample_swap %b, rev_valid %b, sum_valid %b before the stream starts",
                         cycle, sample_swap, rev_valid, sum_valid));
      end
      if (release_cycle >= 0 && cycle >= release_cycle + 8) begin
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
    if (searching && cycle >= open_cycle + 2 && cycle < MAX_CYCLES)
      feed_model(cycle);
    if (rev_valid) begin
      if (rev_seen >= 0)
        fail("second rev_valid in one search");
      rev_seen = rev_pos;
      rev_cycle_seen = cycle;
    end
    if (sum_valid) begin
      if (sum_count == 0)
        sum_cycle_seen = cycle;
      else if (cycle != sum_cycle_last + 1)
        fail($sformatf("cycle %0d: sum word %0d not in the cycle after the one before", cycle, sum_count));
      sum_cycle_last = cycle;
      if (sum_count < SUM_WORDS)
        sums_seen[sum_count] = int'(signed'(sum_data));
      sum_count++;
    end
    cycle++;
  end

  // The model counts words by their read cycle, and the lane from its own reset, so
  // rev_pos differs from the model's n_rev by a whole number of words. The first report
  // gives that number, and every later report must keep it.
  function automatic int word_of(input int t);
    return t;
  endfunction

  function automatic int read_cycle_of(input longint word);
    return int'(word);
  endfunction

  // Give the reference model the raw and corrected word read in cycle t
  task automatic feed_model(input int t);
    word_t raw_word;
    word_t corrected_word;
    for (int k = 0; k < SAMPLES; k++) begin
      raw_word[8*k +: 8] = 8'(raw[t][k]);
      corrected_word[8*k +: 8] = 8'(corrected[t][k]);
    end
    search.take_word(word_of(t), raw_word, corrected_word);
    if (probe_mode != PROBE_PLAIN && !probe_placed && search.anchored && !search.decided)
      place_probe();
    if (search.ended_cycle == word_of(t))
      $display("lane_tb: no reversal after the anchor word read in cycle %0d", read_cycle_of(search.dropped_anchor_word));
  endtask

  // Step to the next cycle
  // Inputs change a fifth of a period after the rising edge, while the recorder
  // already counts the new cycle.
  task automatic next_cycle();
    @(posedge core_clk);
    #(0.2 * period);
  endtask

  // Drive the control ports
  // The weights come from the true inverse of the window, as the top derives them
  task automatic load_config(input int window_code);
    bit fits;
    for (int j = 0; j < TEMPLATES; j++)
      cfg.templates[j] = templates[j];
    cfg.threshold = THRESHOLD_BITS'(threshold);
    cfg.window = WINDOW_BITS'(window_code);
    cfg.minv = fit_math::normal_inverse(cfg.templates, window_code + 1, fits);
    if (!fits)
      fail("the window's normal matrix has no inverse that fits");
    for (int i = 0; i < CFG_BEATS; i++) begin
      next_cycle();
      cfg_valid <= 1'b1;
      cfg_data <= chain_beat(cfg, i);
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

  // Return every burst setting to the plain preamble
  task automatic plain_shape();
    near_mask = '0;
    late_period = -1;
    late_dc = 0;
    lead_periods = 6;
    flip_period = -1;
    flip_phase = -1;
    outcome = OUTCOME_DERIVED;
    probe_mode = PROBE_PLAIN;
    probe_placed = 1'b0;
    anchor_edge = 1'b0;
    noise = 6;
    amplitude = 24;
    threshold = 1200;
    forced.delete();
  endtask

  // Read sample n of the model for ADC sample m
  function automatic int read_sample_of(input int m);
    return m + SAMPLES * read_latency + skew_now;
  endfunction

  function automatic int adc_sample_of(input int n);
    return n - SAMPLES * read_latency - skew_now;
  endfunction

  function automatic bit corrected_negative(input int x);
    return saturate(((4 * x - dc_now) * gain_now + 256) >>> 9) < 0;
  endfunction

  function automatic int magnitude(input int x);
    return x < 0 ? -x - 1 : x;
  endfunction

  // Metric of a window over one whole period, with the phases in the mask inverted
  function automatic int period_metric(input logic [TAPS-1:0] flipped);
    int metric;
    metric = 0;
    for (int j = 0; j < TEMPLATES; j++) begin
      int agree;
      agree = 0;
      for (int phase = 0; phase < TAPS; phase++) begin
        int x;
        x = template_sum_at(phase) * amplitude / 8;
        if (flipped[phase])
          x = -x;
        if (templates[j][phase] == !corrected_negative(x))
          agree++;
      end
      metric += (2 * agree - TAPS) * (2 * agree - TAPS);
    end
    return metric;
  endfunction

  // Set the threshold one above the metric of a period with one sample inverted
  // That period then misses the threshold by exactly one score step.
  task automatic set_threshold_edge();
    int full;
    full = period_metric('0);
    for (int phase = 0; phase < TAPS && flip_phase < 0; phase++) begin
      if (period_metric(TAPS'(1) << phase) < full) begin
        flip_phase = phase;
        threshold = period_metric(TAPS'(1) << phase) + 1;
      end
    end
    if (flip_phase < 0)
      fail("no sample lowers the period's metric");
    $display("lane_tb: metric %0d, %0d with phase %0d inverted, threshold %0d", full, threshold - 1, flip_phase, threshold);
  endtask

  // Set the threshold so that the reversal test passes with no margin, or fails by one
  // Around the reversal the periods take a pattern of a quarter of the metric, so
  // S there is minus half the metric of the detection periods. The threshold sits
  // at -2 S, or one step above.
  task automatic set_reversal_edge(input bit pass);
    int full;
    int near;
    full = period_metric('0);
    near = full;
    while (4 * near + 2 > full) begin
      int best;
      int best_phase;
      best = near;
      best_phase = -1;
      for (int phase = 0; phase < TAPS; phase++) begin
        if (!near_mask[phase] && period_metric(near_mask | (TAPS'(1) << phase)) < best) begin
          best = period_metric(near_mask | (TAPS'(1) << phase));
          best_phase = phase;
        end
      end
      if (best_phase < 0) begin
        fail("no pattern of a quarter of the metric");
        return;
      end
      near_mask[best_phase] = 1'b1;
      near = best;
    end
    threshold = 4 * near + (pass ? 1 : 2);
    $display("lane_tb: metric %0d, %0d around the reversal with %0d phases inverted, threshold %0d",
             full, near, $countones(near_mask), threshold);
  endtask

  // Largest probe energy that the fit still explains
  function automatic longint energy_edge(input longint score, input int shift);
    longint fitted;
    fitted = (2 * longint'(int'(search.cfg.window) + 1) * score) <<< (search.scale + 2 * shift);
    return (fitted - 1) >>> 18;
  endfunction

  // Distance of a probe from the energies its mode wants
  // PROBE_PASS wants the energy at most 7 below the edge, with bit 3 of the sum
  // of squares clear; PROBE_FAIL wants it at most 8 above.
  function automatic longint edge_distance(input longint probe [TAPS], input int wanted);
    longint energy;
    longint score;
    longint squares;
    longint border;
    longint best;
    int     found;
    int     shift;
    bit     accepted;
    decide_probe(search.cfg, search.weights, search.scale, probe, energy, found, score, shift, accepted);
    if (found != wanted || score <= 0)
      return 64'sd1 <<< 40;
    squares = 0;
    for (int i = 0; i < TAPS; i++)
      squares += probe[i] * probe[i];
    border = energy_edge(score, shift);
    if (probe_mode == PROBE_FAIL) begin
      if (energy <= border)
        return border + 1 - energy;
      if (energy > border + 8)
        return energy - border - 8;
      return 0;
    end

    // Nearest energy in the band whose sum of squares has bit 3 clear
    best = 16 + (energy > border - 4 ? energy - border + 4 : border - 4 - energy);
    for (longint e = border - 7; e <= border; e++) begin
      longint gap;
      gap = e > energy ? e - energy : energy - e;
      if (((squares + e - energy) & 8) == 0 && gap < best)
        best = gap;
    end
    return best;
  endfunction

  // Replace the probe words with a probe at the energy edge
  // The probe keeps the preamble, adds a fixed pattern until the fit no longer
  // explains enough of it, then moves single steps into and between bins.
  task automatic place_probe();
    longint base [TAPS];
    longint probe [TAPS];
    int     pattern [TAPS];
    longint energy;
    longint score;
    longint distance;
    int     rotation;
    int     found;
    int     shift;
    int     spread;
    int     start;
    bit     accepted;
    probe_placed = 1'b1;
    start = adc_sample_of(SAMPLES * int'(search.probe_word));
    if (start < SAMPLES * (lane_word + 1)) begin
      fail("the probe words have already been sent");
      return;
    end

    for (int i = 0; i < TAPS; i++) begin
      base[i] = signal_at(start + i) + signal_at(start + TAPS + i);
      pattern[i] = random_range(-1, 1);
    end
    decide_probe(search.cfg, search.weights, search.scale, base, energy, rotation, score, shift, accepted);
    if (!accepted) begin
      fail("the preamble's own probe is not accepted");
      return;
    end

    // Widen the pattern up to the last accepted spread
    spread = 0;
    while (accepted && spread < 120) begin
      spread++;
      for (int i = 0; i < TAPS; i++)
        probe[i] = base[i] + spread * pattern[i];
      decide_probe(search.cfg, search.weights, search.scale, probe, energy, found, score, shift, accepted);
    end
    for (int i = 0; i < TAPS; i++)
      probe[i] = base[i] + (spread - 1) * pattern[i];

    // Walk the energy into the band
    distance = edge_distance(probe, rotation);
    for (int step = 0; step < 6000 && distance != 0; step++) begin
      int     i;
      int     j;
      int     d;
      longint trial;
      int     e;
      i = random_range(0, TAPS - 1);
      j = random_range(0, TAPS - 1);
      d = random_range(0, 1) ? 1 : -1;
      e = random_range(0, 1) ? -d : 0;
      if (i == j || probe[i] + d > 250 || probe[i] + d < -250 || probe[j] + e > 250 || probe[j] + e < -250)
        continue;
      probe[i] += d;
      probe[j] += e;
      trial = edge_distance(probe, rotation);
      if (trial <= distance) begin
        distance = trial;
      end else begin
        probe[i] -= d;
        probe[j] -= e;
      end
    end
    if (distance != 0) begin
      fail($sformatf("no probe within the energy band, %0d away", distance));
      return;
    end

    for (int i = 0; i < TAPS; i++) begin
      forced[start + i] = int'(probe[i] >>> 1);
      forced[start + TAPS + i] = int'(probe[i] - (probe[i] >>> 1));
    end
    decide_probe(search.cfg, search.weights, search.scale, probe, energy, rotation, score, shift, accepted);
    $display("lane_tb: probe at read word %0d, rotation %0d, shift %0d, energy %0d against edge %0d, accepted %b",
             search.probe_word, rotation, shift, energy, energy_edge(score, shift), accepted);
  endtask

  // Make the first fully inverted word just miss the loudness test
  // Its magnitude is set 64 above twice that of the samples a period before,
  // and the one of those that sample 20 of its word c - 2 holds is made small
  // and positive. The lane then anchors on the next word.
  task automatic plan_anchor_edge();
    int first;
    int earlier;
    int total;
    int target;
    first = preamble_start + TAPS * normal_periods;
    if (read_sample_of(first) % SAMPLES != 0)
      fail("the inverted period does not start a word");
    forced[first - TAPS + 1] = 10;

    earlier = 0;
    total = 0;
    for (int k = 0; k < SAMPLES; k++) begin
      earlier += magnitude(forced.exists(first - TAPS + k) ? forced[first - TAPS + k] : signal_at(first - TAPS + k));
      total += magnitude(signal_at(first + k));
    end
    target = 2 * earlier + 64;

    // Share the difference over the word's samples, keeping their signs
    for (int k = 0; k < SAMPLES; k++) begin
      int x;
      int step;
      x = signal_at(first + k);
      step = (target - total) / (SAMPLES - k);
      if (magnitude(x) + step > 120)
        step = 120 - magnitude(x);
      if (magnitude(x) + step < 4)
        step = 4 - magnitude(x);
      forced[first + k] = x < 0 ? x - step : x + step;
      total += step;
    end
    if (total != target)
      fail($sformatf("inverted word magnitude %0d, wanted %0d", total, target));
    $display("lane_tb: inverted word at read sample %0d, magnitude %0d against %0d a period before",
             read_sample_of(first), total, earlier);
  endtask

  // A burst cut after a number of periods stops before its probe, so the lane's attempt
  // ends without a report.
  task automatic run_burst(input string name, input int window_code, input int start_delay, input int blank,
                           input bit close_early, input int cut_periods = 0);
    int wait_cycles;
    int expected_rev;
    $display("lane_tb: burst %s", name);
    load_config(window_code);
    rev_seen = -1;
    sum_count = 0;
    blank_periods = blank;
    normal_periods = lead_periods;
    total_periods = lead_periods + 1 + 8 + 32 * (window_code + 1) + 35 + (window_code == 0 ? 17 : 0);
    if (cut_periods > 0)
      total_periods = cut_periods;
    next_cycle();
    search_open <= 1'b1;
    open_cycle = cycle;
    search.open_search(cfg);
    searching = 1'b1;
    preamble_start = SAMPLES * (lane_word + 4) + start_delay;
    if (anchor_edge)
      plan_anchor_edge();
    if (outcome == OUTCOME_DERIVED)
      outcome = close_early ? OUTCOME_DERIVED : cut_periods > 0 ? OUTCOME_RESTART : OUTCOME_REVERSAL;
    wait_cycles = (TAPS * total_periods) / SAMPLES + 60;
    if (cut_periods > 0)
      wait_cycles = 200;
    if (close_early)
      wait_cycles = (TAPS * (6 + 1 + 8 + 10)) / SAMPLES + 12;
    repeat (wait_cycles) next_cycle();

    // The fall ends the search for the word read two cycles later
    search_open <= 1'b0;
    repeat (2) next_cycle();
    searching = 1'b0;
    search.close_search();
    if (close_early)
      repeat ((TAPS * total_periods) / SAMPLES + 60) next_cycle();
    preamble_start = -1;
    repeat (20) next_cycle();

    // Compare the ports with the model
    checks++;
    if (outcome == OUTCOME_REVERSAL && !search.reversed)
      fail($sformatf("%s: the model found no reversal", name));
    if (outcome == OUTCOME_RESTART && (search.restarts + search.ended_attempts == 0 || search.reversed))
      fail($sformatf("%s: the model did not end its attempt", name));
    if (outcome == OUTCOME_NONE && (search.restarts != 0 || search.reversed || search.anchored))
      fail($sformatf("%s: the model found an anchor", name));
    if (probe_mode != PROBE_PLAIN && !probe_placed)
      fail($sformatf("%s: no probe was placed", name));
    if (search.reversed) begin
      if (word_offset < 0 && rev_seen >= 0 && (rev_seen - search.n_rev) % SAMPLES == 0)
        word_offset = int'(((rev_seen - search.n_rev) & 16'hFFFF) / SAMPLES);
      expected_rev = int'((search.n_rev + SAMPLES * (word_offset < 0 ? 0 : word_offset)) % 65536);
      $display("lane_tb: model n_det %0d, anchor word read in cycle %0d, rotation %0d (share %0.3f), n_rev %0d; rev_valid %0d cycles after the anchor word's deskew output",
               search.n_det, read_cycle_of(search.anchor_word), search.rotation, search.share(), search.n_rev,
               rev_cycle_seen - read_cycle_of(search.anchor_word) - 2);
      checks++;
      if (rev_seen != expected_rev)
        fail($sformatf("%s: rev_pos %0d, expected %0d", name, rev_seen, expected_rev));
      checks++;
      if (rev_seen >= 0 && rev_cycle_seen != read_cycle_of(search.reversal_cycle))
        fail($sformatf("%s: rev_valid in cycle %0d, expected %0d", name, rev_cycle_seen, read_cycle_of(search.reversal_cycle)));
    end else if (rev_seen >= 0) begin
      fail($sformatf("%s: rev_valid in cycle %0d with rev_pos %0d, the model reports nothing", name, rev_cycle_seen, rev_seen));
    end
    checks++;
    if (!search.window_done) begin
      if (sum_count != 0)
        fail($sformatf("%s: %0d sum words, the model sends none", name, sum_count));
    end else begin
      $display("lane_tb: first sum %0d cycles after the deskew output of the last window word", sum_cycle_seen - read_cycle_of(search.window_end_cycle) - 2);
      if (sum_count != SUM_WORDS)
        fail($sformatf("%s: %0d sum words, expected %0d", name, sum_count, SUM_WORDS));
      checks++;
      if (sum_cycle_seen != read_cycle_of(search.window_end_cycle) + 2 + 6)
        fail($sformatf("%s: first sum in cycle %0d, expected %0d", name, sum_cycle_seen, read_cycle_of(search.window_end_cycle) + 2 + 6));
      for (int i = 0; i < SUM_WORDS; i++) begin
        checks++;
        if (sums_seen[i] != int'($signed(search.sums()[i])))
          fail($sformatf("%s: sum %0d is %0d, expected %0d", name, i, sums_seen[i], $signed(search.sums()[i])));
      end
    end
    plain_shape();
  endtask

  function automatic int modulo(input int value, input int base);
    return ((value % base) + base) % base;
  endfunction

  initial begin
    string test;
    int    delay;
    if (!$value$plusargs("test=%s", test))
      test = "stream";
    for (int j = 0; j < TEMPLATES; j++) begin
      for (int i = 0; i < TAPS; i++)
        templates[j][i] = random_range(0, 1) == 1;
    end
    weight[0] = 8;
    weight[1] = 3;
    weight[2] = -2;
    weight[3] = 1;
    search = new();

    // Release the resets
    $display("lane_tb: %s, reset", test);
    repeat (20) next_cycle();
    lane_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    release_cycle = cycle;
    repeat (30) next_cycle();
    if (read_latency < 0)
      fail("elastic buffer did not centre");

    // Load the configuration and swap in coefficients
    $display("lane_tb: configuration and coefficients");
    swap_to(12, 200, 13, 1'b0);
    repeat (20) next_cycle();
    swap_to(-8, 150, 0, 1'b1);
    repeat (20) next_cycle();

    if (test == "stream") begin
      run_burst("normal", 1, 7, 0, 1'b0);
      run_burst("late detection", 0, 19, 3, 1'b0);
      run_burst("late detection, other offset", 0, 3, 3, 1'b0);
      swap_to(4, 128, 21, 1'b0);
      repeat (10) next_cycle();
      run_burst("skewed", 0, 28, 1, 1'b0);
      run_burst("longest window", 3, 30, 2, 1'b0);
      run_burst("closed early", 0, 11, 0, 1'b1);
      run_burst("cut before the probe", 1, 5, 0, 1'b0, 8);
    end else if (test == "probe_dc") begin
      // Move the probe's mean between bursts
      for (int i = 0; i < 4; i++) begin
        late_period = 9;
        late_dc = (i % 2) ? -36 : 40;
        run_burst($sformatf("probe dc %0d", late_dc), i % 2, 5 + 9 * i, 0, 1'b0);
      end
    end else if (test == "threshold") begin
      // Miss the threshold by one score step in the last period before the reversal
      noise = 0;
      set_threshold_edge();
      lead_periods = 4;
      flip_period = 3;
      outcome = OUTCOME_NONE;
      delay = modulo(4 - skew_now - (TAPS * (flip_period + 1) - 1), SAMPLES);
      run_burst("threshold edge", 0, delay, 1, 1'b0, 20);
    end else if (test == "probe_edge") begin
      // Probes at the edge of the energy test, then with dc
      for (int i = 0; i < 4; i++) begin
        noise = 0;
        probe_mode = (i % 2) ? PROBE_FAIL : PROBE_PASS;
        outcome = (i % 2) ? OUTCOME_RESTART : OUTCOME_REVERSAL;
        late_period = 9;
        late_dc = i < 2 ? 0 : (i % 2) ? -30 : 30;
        run_burst($sformatf("probe %0d at the energy edge, dc %0d", i, late_dc), 0, 7 + 8 * i, 0, 1'b0);
      end
    end else if (test == "reversal_edge") begin
      // Reversal tests that pass with no margin or fail by one
      for (int i = 0; i < 4; i++) begin
        noise = 0;
        set_reversal_edge(i % 2 == 0);
        outcome = (i % 2) ? OUTCOME_RESTART : OUTCOME_REVERSAL;
        run_burst($sformatf("reversal test %0d at the threshold", i), 0, 3 + 11 * i, 0, 1'b0);
      end
    end else if (test == "anchor_edge") begin
      // Inverted word just too loud for the test against the period before
      noise = 0;
      anchor_edge = 1'b1;
      delay = modulo(-TAPS * lead_periods - skew_now, SAMPLES);
      run_burst("loud inverted word", 0, delay, 0, 1'b0);
    end else begin
      fail($sformatf("unknown test %s", test));
    end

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
    real limit;
    if (!$value$plusargs("period_ns=%f", limit))
      limit = 0.711111;
    #(limit * MAX_CYCLES);
    $error("lane_tb: watchdog after %0d cycles", MAX_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
