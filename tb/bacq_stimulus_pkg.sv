// Burst stimulus

package bacq_stimulus_pkg;

  import bacq_pkg::*;
  import bacq_model_pkg::*;

  localparam int  SYMBOLS_PER_PERIOD = 28;
  localparam real SAMPLE_PHASE       = 0.2;
  localparam real PI                 = 3.14159265358979;
  localparam int  PROBE_PERIODS      = 8;
  localparam int  LATE_PERIODS       = 35;
  localparam int  SHORT_WINDOW_EXTRA = 17;

  // Preamble periods, K = 1 with the periods of its later window
  function automatic longint preamble_length(int lead_periods, int k_periods);
    return lead_periods + 1 + PROBE_PERIODS + 32 * k_periods + LATE_PERIODS
         + (k_periods == 1 ? SHORT_WINDOW_EXTRA : 0);
  endfunction

  // Random numbers that repeat in every simulator
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    // Approximately normal, unit variance
    function real normal();
      return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.7320508;
    endfunction

    function int sign();
      return next() & 1 ? 1 : -1;
    endfunction
  endclass

  // One transmitted burst
  class tx_burst;
    longint start;
    int     lead_periods;
    int     k_periods;
    int     payload_symbols;
    bit     present;
    real    alpha;
    real    theta;
    real    amplitude;
    int     blank_lane;
    int     blank_periods;
    int     component;
    int     polarity [LANES];
    int     quiet_periods;
    longint tail_from;
    bit     tail_lane [LANES];
    int     tail [LANES][CORRELATOR_TAPS];
    bit     drawn_lane [LANES];
    int     drawn [LANES][$];
    int     symbols [4][$];
    real    mixing [4][4];
    longint samples;

    function longint preamble_periods();
      return preamble_length(lead_periods, k_periods);
    endfunction

    // Last sample of the inverted period, relative to the burst start
    function longint reversal_offset();
      return CORRELATOR_TAPS * (lead_periods + 1) - 1;
    endfunction
  endclass

  // ADC lanes carrying dual-polarization QPSK at 45 samples per 28 symbols
  class signal_source;
    random_source random;
    int     pattern [4][SYMBOLS_PER_PERIOD];
    real    lane_dc [LANES];
    real    lane_gain [LANES];
    real    quad_phase [2];
    int     lane_skew [LANES];
    real    noise_sigma;
    int     idle_noise;
    tx_burst bursts [$];
    int     cursor [LANES];

    function new(longint seed);
      random = new(seed);
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < SYMBOLS_PER_PERIOD; i++) begin
          pattern[c][i] = random.sign();
        end
      end
      for (int lane = 0; lane < LANES; lane++) cursor[lane] = 0;
      clear_lanes();
    endfunction

    // Lanes without impairments, as built
    function void clear_lanes();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_dc[lane]   = 0.0;
        lane_gain[lane] = 1.0;
        lane_skew[lane] = 0;
      end
      quad_phase[0] = 0.0;
      quad_phase[1] = 0.0;
      noise_sigma   = 4.0;
      idle_noise    = 0;
    endfunction

    // Impairments of each lane
    function void randomize_lanes(int max_skew);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_dc[lane]   = real'(random.range(-120, 120)) / 10.0;
        lane_gain[lane] = 0.8 + 0.4 * random.uniform();
        lane_skew[lane] = random.range(0, max_skew);
      end
      quad_phase[0] = (random.uniform() - 0.5) * 0.3;
      quad_phase[1] = (random.uniform() - 0.5) * 0.3;
    endfunction

    // Piecewise-linear waveform through the symbol centres
    function real component_value(tx_burst burst, int c, longint r);
      real tau;
      longint q;
      real f;
      real a;
      real b;
      tau = (real'(r) + SAMPLE_PHASE) * real'(SYMBOLS_PER_PERIOD) / real'(CORRELATOR_TAPS) - 0.5;
      q = longint'($floor(tau));
      f = tau - real'(q);
      a = (q >= 0 && q < burst.symbols[c].size()) ? real'(burst.symbols[c][q]) : 0.0;
      b = (q + 1 >= 0 && q + 1 < burst.symbols[c].size()) ? real'(burst.symbols[c][q+1]) : 0.0;
      return (1.0 - f) * a + f * b;
    endfunction

    // Templates: signs of the steady pattern, sampled like the signal
    function logic [TEMPLATES-1:0][CORRELATOR_TAPS-1:0] templates();
      logic [TEMPLATES-1:0][CORRELATOR_TAPS-1:0] result;
      tx_burst steady;
      steady = new();
      for (int c = 0; c < 4; c++) begin
        steady.symbols[c].delete();
        for (int p = 0; p < 5; p++) begin
          for (int i = 0; i < SYMBOLS_PER_PERIOD; i++) begin
            steady.symbols[c].push_back(pattern[c][i]);
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < CORRELATOR_TAPS; i++) begin
          result[c][i] = component_value(steady, c, 2 * CORRELATOR_TAPS + i) > 0.0;
        end
      end
      return result;
    endfunction

    // Noiseless peak metric of one component alone in a steady period
    function int peak_metric(int c, real amplitude, logic [TEMPLATES-1:0][CORRELATOR_TAPS-1:0] tpl);
      tx_burst steady;
      logic [CORRELATOR_TAPS-1:0] positive;
      longint level;
      int correlation;
      int metric;
      steady = new();
      for (int p = 0; p < 5; p++) begin
        for (int i = 0; i < SYMBOLS_PER_PERIOD; i++) begin
          steady.symbols[c].push_back(pattern[c][i]);
        end
      end
      for (int i = 0; i < CORRELATOR_TAPS; i++) begin
        level = longint'($floor(amplitude * component_value(steady, c, 2 * CORRELATOR_TAPS + i) + 0.5));
        positive[i] = level >= 0;
      end
      metric = 0;
      for (int j = 0; j < TEMPLATES; j++) begin
        correlation = 2 * $countones(~(positive ^ tpl[j])) - CORRELATOR_TAPS;
        metric += correlation * correlation;
      end
      return metric;
    endfunction

    // Noiseless ADC levels of one component alone over a steady period, by template phase
    function void period_levels(int c, real amplitude, output int levels [CORRELATOR_TAPS]);
      tx_burst steady;
      longint level;
      steady = new();
      for (int p = 0; p < 5; p++) begin
        for (int i = 0; i < SYMBOLS_PER_PERIOD; i++) begin
          steady.symbols[c].push_back(pattern[c][i]);
        end
      end
      for (int i = 0; i < CORRELATOR_TAPS; i++) begin
        level = longint'($floor(amplitude * component_value(steady, c, 2 * CORRELATOR_TAPS + i) + 0.5));
        if (level > 127) level = 127;
        if (level < -128) level = -128;
        levels[i] = int'(level);
      end
    endfunction

    // Noiseless window sum of one component alone over a steady period: Sx for
    // column 0, Sxt_(column - 1) otherwise
    function longint period_sum(int c, real amplitude, logic [TEMPLATES-1:0][CORRELATOR_TAPS-1:0] tpl,
                                int column);
      int levels [CORRELATOR_TAPS];
      period_levels(c, amplitude, levels);
      return pattern_sum(levels, tpl, column);
    endfunction

    // Sum of a pattern over one period, by template phase: Sx for column 0, Sxt_(column - 1)
    // otherwise
    function longint pattern_sum(int levels [CORRELATOR_TAPS], logic [TEMPLATES-1:0][CORRELATOR_TAPS-1:0] tpl,
                                 int column);
      longint total;
      total = 0;
      for (int i = 0; i < CORRELATOR_TAPS; i++) begin
        if (column == 0 || tpl[column - 1][i]) total += levels[i];
        else total -= levels[i];
      end
      return total;
    endfunction

    // Queue a burst: preamble, inverted period, the rest of the preamble, payload
    function tx_burst add_burst(longint start, int lead_periods, int k_periods, int payload_symbols,
                                real alpha_degrees, real theta_degrees, real amplitude);
      tx_burst burst;
      real ca;
      real sa;
      real ct;
      real st;
      longint periods;
      burst = new();
      burst.start = start;
      burst.lead_periods = lead_periods;
      burst.k_periods = k_periods;
      burst.payload_symbols = payload_symbols;
      burst.present = 1;
      burst.alpha = alpha_degrees * PI / 180.0;
      burst.theta = theta_degrees * PI / 180.0;
      burst.amplitude = amplitude;
      burst.blank_lane = -1;
      burst.blank_periods = 0;
      burst.component = -1;
      burst.quiet_periods = 0;
      burst.tail_from = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        burst.polarity[lane] = 1;
        burst.tail_lane[lane] = 0;
        burst.drawn_lane[lane] = 0;
      end
      periods = burst.preamble_periods();
      for (int c = 0; c < 4; c++) begin
        for (longint p = 0; p < periods; p++) begin
          for (int i = 0; i < SYMBOLS_PER_PERIOD; i++) begin
            burst.symbols[c].push_back(p == lead_periods ? -pattern[c][i] : pattern[c][i]);
          end
        end
        for (int i = 0; i < payload_symbols; i++) begin
          burst.symbols[c].push_back(random.sign());
        end
      end
      burst.samples = periods * CORRELATOR_TAPS
                    + (longint'(payload_symbols) * CORRELATOR_TAPS) / SYMBOLS_PER_PERIOD;

      // Rotate the polarizations by alpha, then the carrier by theta
      ca = $cos(burst.alpha);
      sa = $sin(burst.alpha);
      ct = $cos(burst.theta);
      st = $sin(burst.theta);
      burst.mixing[0] = '{ct * ca, -st * ca, -ct * sa,  st * sa};
      burst.mixing[1] = '{st * ca,  ct * ca, -st * sa, -ct * sa};
      burst.mixing[2] = '{ct * sa, -st * sa,  ct * ca, -st * ca};
      burst.mixing[3] = '{st * sa,  ct * sa,  st * ca,  ct * ca};
      bursts.push_back(burst);
      return burst;
    endfunction

    // Noiseless lane value before the ADC gain and offset
    function real lane_signal(int lane, longint m);
      tx_burst burst;
      longint r;
      real value [4];
      real mixed [4];
      while (cursor[lane] < bursts.size() &&
             bursts[cursor[lane]].start + bursts[cursor[lane]].samples <= m) begin
        cursor[lane]++;
      end
      if (cursor[lane] >= bursts.size()) return 0.0;
      burst = bursts[cursor[lane]];
      if (m < burst.start || !burst.present) return 0.0;
      r = m - burst.start;
      // A drawn lane takes its levels as given, sample by sample
      if (burst.drawn_lane[lane] && r < burst.drawn[lane].size()) return real'(burst.drawn[lane][r]);
      // A lane with a tail repeats its pattern by template phase from tail_from on
      if (burst.tail_lane[lane] && burst.tail_from >= 0 && r >= burst.tail_from) begin
        return real'(burst.tail[lane][r % CORRELATOR_TAPS]);
      end
      // A blank lane of LANES blanks every lane
      if ((lane == burst.blank_lane || burst.blank_lane == LANES) &&
          r < CORRELATOR_TAPS * burst.blank_periods) return 0.0;
      // One component alone, unmixed, with a sign of its own on each lane; a component
      // of LANES puts component L on lane L
      if (burst.component >= 0) begin
        return burst.amplitude * real'(burst.polarity[lane])
             * component_value(burst, burst.component == LANES ? lane : burst.component, r);
      end
      for (int c = 0; c < 4; c++) begin
        value[c] = component_value(burst, c, r);
      end
      for (int out = 0; out < 4; out++) begin
        mixed[out] = 0.0;
        for (int c = 0; c < 4; c++) begin
          mixed[out] += burst.mixing[out][c] * value[c];
        end
      end
      if (lane % 2 == 1) begin
        return burst.amplitude * ($cos(quad_phase[lane/2]) * mixed[lane]
                                + $sin(quad_phase[lane/2]) * mixed[lane-1]);
      end
      return burst.amplitude * mixed[lane];
    endfunction

    // Whether sample m lies in the noiseless periods after the blanked ones
    // Blanked periods keep their noise, because words of zeros leave the read order unknown.
    function bit quiet(int lane, longint m);
      tx_burst burst;
      if (cursor[lane] >= bursts.size()) return 0;
      burst = bursts[cursor[lane]];
      return m >= burst.start + CORRELATOR_TAPS * burst.blank_periods &&
             m < burst.start + CORRELATOR_TAPS * burst.quiet_periods;
    endfunction

    // Whether sample m of a lane lies in a burst, once lane_signal has moved to it
    function bit in_burst(int lane, longint m);
      tx_burst burst;
      if (cursor[lane] >= bursts.size()) return 0;
      burst = bursts[cursor[lane]];
      return burst.present && m >= burst.start && m < burst.start + burst.samples;
    endfunction

    // ADC word w of a lane: 32 samples, skewed, offset, scaled, noisy, saturated
    // With idle_noise set, a sample outside every burst is drawn uniformly from
    // -idle_noise to +idle_noise LSB instead, with no dc.
    function word_t lane_word(int lane, longint w);
      word_t word;
      real value;
      real noise;
      longint m;
      longint level;
      for (int k = 0; k < SAMPLES; k++) begin
        m = 32 * w + k - lane_skew[lane];
        value = lane_gain[lane] * lane_signal(lane, m) + lane_dc[lane];
        noise = noise_sigma * random.normal();
        if (!quiet(lane, m)) value += noise;
        if (idle_noise > 0 && !in_burst(lane, m)) value = real'(random.range(-idle_noise, idle_noise));
        level = longint'($floor(value + 0.5));
        if (level > 127) level = 127;
        if (level < -128) level = -128;
        word[8*k +: 8] = 8'(level);
      end
      return word;
    endfunction
  endclass

endpackage
