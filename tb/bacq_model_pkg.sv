// Reference model

package bacq_model_pkg;

  import bacq_pkg::*;

  typedef logic [WORD_BITS-1:0]     word_t;
  typedef logic [SRAM_WIDTH-1:0]    row_t;
  typedef logic [TAP_BITS-1:0]      taps_t;
  typedef logic signed [127:0]      wide_t;

  // Corrector state of one record
  typedef struct packed {
    logic                              valid;
    logic [1:0][QUAD_BITS-1:0]         quad;
    logic [LANES-1:0][SKEW_BITS-1:0]   skew;
    logic [LANES-1:0][GAIN_BITS-1:0]   gain;
    logic [LANES-1:0][DC_BITS-1:0]     dc;
  } state_t;

  // Committed configuration
  typedef struct packed {
    logic [TEMPLATES-1:0][CORRELATOR_TAPS-1:0] templates;
    logic [THRESHOLD_BITS-1:0]                 threshold;
    logic [WINDOW_BITS-1:0]                    window;
    logic [TARGET_BITS-1:0]                    target;
    logic [15:0]                               tap_wait;
    logic [24:0][MINV_BITS-1:0]                minv;
  } config_t;

  // Window sums of the four lanes, Sx first
  typedef logic [LANES-1:0][SUM_WORDS-1:0][SUM_BITS-1:0] sums_t;
  typedef logic [LANES-1:0][POS_BITS-1:0]                positions_t;

  // Configuration chain with the phase decision's weights
  localparam int CONFIG_CHAIN_BITS = 260;
  localparam int PROBE_WEIGHT_BITS = 6;

  // Cycles from a word's read to its deskew and correction outputs, and from the
  // anchor word's deskew output to the report
  localparam int DESKEW_OUT_CYCLES   = 2;
  localparam int CORRECT_OUT_CYCLES  = 5;
  localparam int REPORT_AFTER_ANCHOR = 78;

  // Words from the anchor word to the probe, and to the window of K = 1, which starts
  // later than the others so that it ends after the phase is decided
  localparam int PROBE_AFTER_ANCHOR        = 10;
  localparam int SHORT_WINDOW_AFTER_ANCHOR = 34;

  // Cycles from a word's deskew output until its anchor is found, and words after an
  // anchor that cannot start another attempt
  localparam int ANCHOR_AFTER_DESKEW = 8;
  localparam int ANCHOR_GUARD_WORDS  = 3;

  // Outcomes of a tap record
  typedef enum int {
    RECORD_COMMITTED,
    RECORD_DROPPED_NO_ENTRY,
    RECORD_DROPPED_NEWER,
    RECORD_TOO_CLOSE
  } record_outcome_t;

  // Saturating conversions
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic wide_t saturate_wide(wide_t value, int bits);
    wide_t high;
    wide_t low;
    high = (wide_t'(1) <<< (bits - 1)) - 1;
    low  = -(wide_t'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic logic signed [7:0] sample_of(word_t word, int k);
    return $signed(word[8*k +: 8]);
  endfunction

  // Deskew: w[0..95] over the word two cycles old, the previous and the current
  function automatic word_t deskew_word(word_t older, word_t previous, word_t current, int skew);
    logic [3*WORD_BITS-1:0] window;
    word_t result;
    window = {current, previous, older};
    for (int k = 0; k < SAMPLES; k++) begin
      result[8*k +: 8] = window[8*(64 + k - skew) +: 8];
    end
    return result;
  endfunction

  // Correction of one sample: (4x - dc) * gain, round, saturate
  function automatic logic signed [7:0] correct_sample(logic signed [7:0] x,
                                                       logic [DC_BITS-1:0] dc,
                                                       logic [GAIN_BITS-1:0] gain);
    longint product;
    product = (4 * longint'(x) - longint'($signed(dc))) * longint'(gain);
    return 8'(saturate((product + 256) >>> 9, 8));
  endfunction

  function automatic word_t correct_word(word_t word, logic [DC_BITS-1:0] dc,
                                         logic [GAIN_BITS-1:0] gain);
    word_t result;
    for (int k = 0; k < SAMPLES; k++) begin
      result[8*k +: 8] = correct_sample(sample_of(word, k), dc, gain);
    end
    return result;
  endfunction

  // Quadrature correction: Q' = Q - quad * I
  function automatic logic signed [7:0] quad_sample(logic signed [7:0] i_sample,
                                                    logic signed [7:0] q_sample,
                                                    logic [QUAD_BITS-1:0] quad);
    longint value;
    value = 512 * longint'(q_sample) - longint'($signed(quad)) * longint'(i_sample) + 256;
    return 8'(saturate(value >>> 9, 8));
  endfunction

  function automatic word_t quad_word(word_t i_word, word_t q_word, logic [QUAD_BITS-1:0] quad);
    word_t result;
    for (int k = 0; k < SAMPLES; k++) begin
      result[8*k +: 8] = quad_sample(sample_of(i_word, k), sample_of(q_word, k), quad);
    end
    return result;
  endfunction

  // Default state, also the content of a missed burst's commit
  function automatic state_t default_state();
    state_t state;
    for (int lane = 0; lane < LANES; lane++) begin
      state.dc[lane]   = DEFAULT_DC;
      state.gain[lane] = DEFAULT_GAIN;
      state.skew[lane] = DEFAULT_SKEW;
    end
    state.quad[0] = DEFAULT_QUAD;
    state.quad[1] = DEFAULT_QUAD;
    state.valid   = 1'b0;
    return state;
  endfunction

  // SRAM 0 row layout
  function automatic row_t pack_state(state_t state);
    row_t row;
    row = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      row[26*lane +: 10]      = state.dc[lane];
      row[26*lane + 10 +: 10] = state.gain[lane];
      row[26*lane + 20 +: 6]  = state.skew[lane];
    end
    row[113:104] = state.quad[0];
    row[123:114] = state.quad[1];
    row[124]     = state.valid;
    return row;
  endfunction

  function automatic state_t unpack_state(row_t row);
    state_t state;
    for (int lane = 0; lane < LANES; lane++) begin
      state.dc[lane]   = row[26*lane +: 10];
      state.gain[lane] = row[26*lane + 10 +: 10];
      state.skew[lane] = row[26*lane + 20 +: 6];
    end
    state.quad[0] = row[113:104];
    state.quad[1] = row[123:114];
    state.valid   = row[124];
    return state;
  endfunction

  // Seeds of a recalled record
  function automatic state_t seed_state(row_t row, logic use_defaults);
    state_t state;
    state = unpack_state(row);
    if (use_defaults || !state.valid) begin
      return default_state();
    end
    return state;
  endfunction

  // Template t_j[i] as +1 or -1
  function automatic int template_value(config_t cfg, int j, int phase);
    return cfg.templates[j][phase] ? 1 : -1;
  endfunction

  // Largest g below 2^bits with g^2 * a <= b
  function automatic longint largest(wide_t a, wide_t b, int bits);
    wide_t g;
    wide_t candidate;
    g = 0;
    for (int i = bits - 1; i >= 0; i--) begin
      candidate = g | (wide_t'(1) <<< i);
      if (candidate * candidate * a <= b) begin
        g = candidate;
      end
    end
    return longint'(g);
  endfunction

  // Solver: refined state from the window sums, the seeds and the reversals
  function automatic state_t solve_burst(config_t cfg, sums_t sums, state_t seeds, positions_t positions);
    state_t refined;
    wide_t  minv [5][5];
    wide_t  b [5];
    wide_t  acc;
    wide_t  a [LANES][TEMPLATES];
    wide_t  n_i;
    wide_t  n_q;
    wide_t  p;
    wide_t  d;
    wide_t  target_sq;
    wide_t  quad_mag;
    longint u [LANES];
    longint u_min;
    int     lane_i;
    int     lane_q;

    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        minv[i][j] = wide_t'($signed(cfg.minv[5*i + j]));
      end
    end

    // Fit each lane
    for (int lane = 0; lane < LANES; lane++) begin
      for (int j = 0; j < 5; j++) begin
        b[j] = wide_t'($signed(sums[lane][j]));
      end
      for (int i = 0; i < 5; i++) begin
        acc = 0;
        for (int j = 0; j < 5; j++) begin
          acc += minv[i][j] * b[j];
        end
        if (i == 0) begin
          refined.dc[lane] = DC_BITS'(saturate_wide((acc + (wide_t'(1) <<< 29)) >>> 30, DC_BITS));
        end else begin
          a[lane][i-1] = saturate_wide((acc + (wide_t'(1) <<< 27)) >>> 28, 14);
        end
      end
    end

    // Gains and quadrature per polarization
    target_sq = wide_t'(cfg.target) * wide_t'(cfg.target);
    for (int pol = 0; pol < 2; pol++) begin
      lane_i = 2 * pol;
      lane_q = 2 * pol + 1;
      n_i = 0;
      n_q = 0;
      p   = 0;
      for (int j = 0; j < TEMPLATES; j++) begin
        n_i += a[lane_i][j] * a[lane_i][j];
        n_q += a[lane_q][j] * a[lane_q][j];
        p   += a[lane_i][j] * a[lane_q][j];
      end
      d = n_i * n_q - p * p;
      if (n_i == 0) begin
        refined.gain[lane_i] = seeds.gain[lane_i];
        refined.gain[lane_q] = seeds.gain[lane_q];
        refined.quad[pol]    = seeds.quad[pol];
      end else begin
        refined.gain[lane_i] = GAIN_BITS'(largest(n_i, target_sq <<< 22, 10));
        refined.gain[lane_q] = GAIN_BITS'(largest(d, (target_sq <<< 22) * n_i, 10));
        quad_mag = wide_t'(largest(d, (p * p) <<< 18, 9));
        refined.quad[pol] = QUAD_BITS'(p < 0 ? -quad_mag : quad_mag);
      end
    end

    // Skews from the reversal positions and the seeded skews
    u_min = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      u[lane] = longint'(seeds.skew[lane])
              - longint'($signed(POS_BITS'(positions[lane] - positions[0])));
      if (lane == 0 || u[lane] < u_min) begin
        u_min = u[lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      refined.skew[lane] = SKEW_BITS'((u[lane] - u_min) > MAX_SKEW ? MAX_SKEW : (u[lane] - u_min));
    end

    refined.valid = 1'b1;
    return refined;
  endfunction

  // Matrix arithmetic of the fit
  // Static methods are built once, where a plain function is copied into
  // every caller, and the testbench calls these from long tasks.
  class fit_math;

    // Normal matrix inverse of the window, scaled by 2^32 and rounded to nearest
    static function automatic logic [24:0][MINV_BITS-1:0] normal_inverse(
        logic [TEMPLATES-1:0][CORRELATOR_TAPS-1:0] templates, int k_periods, output logic fits);
      wide_t h [5][5];
      wide_t minor [4][4];
      wide_t cofactor [5][5];
      wide_t det;
      wide_t numerator;
      wide_t denominator;
      wide_t entry;
      wide_t limit;
      logic [24:0][MINV_BITS-1:0] result;
      int v [5];

      // Sum v * v^T over one period, v = (1, t_0 .. t_3)
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          h[i][j] = 0;
        end
      end
      for (int phase = 0; phase < CORRELATOR_TAPS; phase++) begin
        v[0] = 1;
        for (int j = 0; j < TEMPLATES; j++) begin
          v[j+1] = templates[j][phase] ? 1 : -1;
        end
        for (int i = 0; i < 5; i++) begin
          for (int j = 0; j < 5; j++) begin
            h[i][j] += wide_t'(v[i] * v[j]);
          end
        end
      end

      // Cofactors by 4 x 4 determinants
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          for (int r = 0; r < 4; r++) begin
            for (int c = 0; c < 4; c++) begin
              minor[r][c] = h[r < i ? r : r + 1][c < j ? c : c + 1];
            end
          end
          cofactor[i][j] = (((i + j) % 2) ? -1 : 1) * det4(minor);
        end
      end
      det = 0;
      for (int j = 0; j < 5; j++) begin
        det += h[0][j] * cofactor[0][j];
      end

      // inverse(G) = adj(H) / (det(H) * 32 K), G symmetric
      fits = (det != 0);
      limit = wide_t'(1) <<< (MINV_BITS - 1);
      denominator = det * wide_t'(32 * k_periods);
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          numerator = cofactor[j][i] <<< 32;
          if (det == 0) begin
            entry = 0;
          end else begin
            entry = round_divide(numerator, denominator);
          end
          if (entry >= limit || entry < -limit) fits = 1'b0;
          result[5*i + j] = MINV_BITS'(entry);
        end
      end
      return result;
    endfunction

    static function automatic wide_t det4(wide_t m [4][4]);
      wide_t total;
      wide_t sub [3][3];
      total = 0;
      for (int j = 0; j < 4; j++) begin
        for (int r = 0; r < 3; r++) begin
          for (int c = 0; c < 3; c++) begin
            sub[r][c] = m[r + 1][c < j ? c : c + 1];
          end
        end
        total += ((j % 2) ? -1 : 1) * m[0][j] *
                 (sub[0][0] * (sub[1][1] * sub[2][2] - sub[1][2] * sub[2][1])
                - sub[0][1] * (sub[1][0] * sub[2][2] - sub[1][2] * sub[2][0])
                + sub[0][2] * (sub[1][0] * sub[2][1] - sub[1][1] * sub[2][0]));
      end
      return total;
    endfunction

    // Nearest integer of n / d, halves away from zero
    static function automatic wide_t round_divide(wide_t n, wide_t d);
      wide_t magnitude_n;
      wide_t magnitude_d;
      wide_t q;
      magnitude_n = n < 0 ? -n : n;
      magnitude_d = d < 0 ? -d : d;
      q = (2 * magnitude_n + magnitude_d) / (2 * magnitude_d);
      return ((n < 0) != (d < 0)) ? -q : q;
    endfunction

    // Grant timing: the lead counts from the first valid cycle
  endclass

  function automatic longint remaining_lead(logic [GRANT_BITS-1:0] grant, longint wait_cycles);
    return longint'(grant[23:8]) - wait_cycles;
  endfunction

  function automatic bit grant_missed(logic [GRANT_BITS-1:0] grant, longint wait_cycles);
    return remaining_lead(grant, wait_cycles) < 9;
  endfunction

  // Cycle in which burst word 0 is read, from the acceptance cycle
  function automatic longint seed_swap_cycle(logic [GRANT_BITS-1:0] grant, longint accept_cycle,
                                             longint wait_cycles);
    return accept_cycle + remaining_lead(grant, wait_cycles);
  endfunction

  function automatic logic [GRANT_BITS-1:0] make_grant(int onu, int lead, int length, int search,
                                                      bit use_defaults);
    logic [GRANT_BITS-1:0] grant;
    grant = '0;
    grant[7:0]   = 8'(onu);
    grant[23:8]  = 16'(lead);
    grant[39:24] = 16'(length);
    grant[51:40] = 12'(search);
    grant[52]    = use_defaults;
    return grant;
  endfunction

  // Weights of the phase decision from the template entries of MINV
  function automatic void probe_weights(config_t cfg, output int weights [TEMPLATES][TEMPLATES],
                                        output int scale);
    longint entry [TEMPLATES][TEMPLATES];
    longint value;
    bit     fits;
    for (int j = 0; j < TEMPLATES; j++) begin
      for (int k = j; k < TEMPLATES; k++) begin
        entry[j][k] = longint'($signed(cfg.minv[5 * (j + 1) + k + 1]));
        entry[k][j] = entry[j][k];
      end
    end

    // Find the smallest scale that fits every entry, then round to it
    // The floor stays below 31 so that the rounded weight still fits 6 bits.
    scale = 0;
    do begin
      fits = 1;
      for (int j = 0; j < TEMPLATES; j++) begin
        for (int k = j; k < TEMPLATES; k++) begin
          value = entry[j][k] >>> scale;
          if (value > 30 || value < -32) fits = 0;
        end
      end
      if (!fits) scale++;
    end while (!fits);

    for (int j = 0; j < TEMPLATES; j++) begin
      for (int k = 0; k < TEMPLATES; k++) begin
        value = scale > 0 ? entry[j][k] + (longint'(1) <<< (scale - 1)) : entry[j][k];
        weights[j][k] = int'(value >>> scale);
      end
    end
  endfunction

  // Phase decision on a probe folded onto one period: the rotation with the largest
  // score, the lowest on a tie, and whether its fit explains enough of the probe
  function automatic void decide_probe(config_t cfg, int weights [TEMPLATES][TEMPLATES], int scale,
                                       longint probe [CORRELATOR_TAPS], output longint energy,
                                       output int rotation, output longint best_score,
                                       output int shift, output bit accepted);
    longint total;
    longint mean;
    longint template_sum [TEMPLATES];
    longint beta [TEMPLATES];
    longint fitted;
    longint score;
    longint b;
    bit     fits;
    int     taps;

    // Keep the loops rolled
    // With a constant bound the simulator unrolls all 45 rotations at every
    // call site, and the testbench took several times longer to build.
    taps = CORRELATOR_TAPS;

    // Energy about the rounded mean
    total = 0;
    energy = 0;
    for (int i = 0; i < taps; i++) begin
      total += probe[i];
      energy += probe[i] * probe[i];
    end
    mean = (1457 * total + (longint'(1) <<< 15)) >>> 16;
    energy -= mean * total;

    // Shift that puts the folded samples into 6 bits
    for (shift = 0; shift < 4; shift++) begin
      fits = 1;
      for (int i = 0; i < taps; i++) begin
        if ((probe[i] >>> shift) > 31 || (probe[i] >>> shift) < -32) fits = 0;
      end
      if (fits) break;
    end
    for (int j = 0; j < TEMPLATES; j++) begin
      template_sum[j] = 2 * $countones(cfg.templates[j]) - CORRELATOR_TAPS;
    end

    // Score every rotation, the lowest on a tie
    rotation = 0;
    best_score = 0;
    for (int rot = 0; rot < taps; rot++) begin
      for (int j = 0; j < TEMPLATES; j++) begin
        b = 0;
        for (int i = 0; i < taps; i++) begin
          b += cfg.templates[j][(i + rot) % CORRELATOR_TAPS] ? probe[i] : -probe[i];
        end
        beta[j] = (b - mean * template_sum[j]) >>> (shift + 3);
      end
      score = 0;
      for (int j = 0; j < TEMPLATES; j++) begin
        fitted = 0;
        for (int k = 0; k < TEMPLATES; k++) fitted += longint'(weights[j][k]) * beta[k];
        score += beta[j] * (fitted >>> 3);
      end
      if (rot == 0 || score > best_score) begin
        best_score = score;
        rotation = rot;
      end
    end

    accepted = best_score >= 0 && energy >= 0 &&
               (2 * longint'(cfg.window + 1) * best_score) <<< (scale + 2 * shift) > energy <<< 18;
  endfunction

  // Configuration chain beat i of a lane
  function automatic logic [CFG_BEAT-1:0] chain_beat(config_t cfg, int i);
    logic [CONFIG_CHAIN_BITS-1:0] chain;
    int weights [TEMPLATES][TEMPLATES];
    int scale;
    int slot;
    chain = '0;
    for (int j = 0; j < TEMPLATES; j++) begin
      chain[CORRELATOR_TAPS*j +: CORRELATOR_TAPS] = cfg.templates[j];
    end
    chain[192:180] = cfg.threshold;
    chain[194:193] = cfg.window;

    // Weights w_00, w_01 .. w_33 from bit 195, then the scale
    probe_weights(cfg, weights, scale);
    slot = 0;
    for (int j = 0; j < TEMPLATES; j++) begin
      for (int k = j; k < TEMPLATES; k++) begin
        chain[195 + PROBE_WEIGHT_BITS*slot +: PROBE_WEIGHT_BITS] = PROBE_WEIGHT_BITS'(weights[j][k]);
        slot++;
      end
    end
    chain[259:255] = 5'(scale);
    return chain[CFG_BEAT*i +: CFG_BEAT];
  endfunction

  // Estimator of one lane over its deskewed stream
  // Words are counted by their read cycle, and the report happens in the same count.
  // After the detection every reversed word outside the guard of the last anchor
  // starts an attempt, and ends the one in progress unless that one has reported.
  class lane_search;
    localparam int RING = 2048;

    config_t cfg;
    int      weights [TEMPLATES][TEMPLATES];
    int      scale;
    bit      open;
    int      words_taken;
    bit      detected;
    bit      anchored;
    bit      decided;
    bit      accepted;
    bit      reversed;
    bit      window_done;
    longint  n_det;
    longint  detect_word;
    int      metric_det;
    longint  anchor_word;
    longint  probe_word;
    longint  window_word;
    longint  window_last_word;
    int      rotation;
    longint  best_score;
    longint  energy;
    int      probe_shift;
    longint  n_rev;
    longint  turns [3];
    longint  report_due;
    longint  verdict_due;
    longint  ended_cycle;
    longint  dropped_anchor_word;
    real     dropped_share;
    longint  dropped_turns [3];
    int      restarts;
    int      attempts;
    int      ended_attempts;
    logic [CORRELATOR_TAPS-1:0] history;
    int      counters [CORRELATOR_TAPS];
    logic signed [7:0] raw_ring [RING];
    int      correlation [RING][TEMPLATES];
    longint  folded [CORRELATOR_TAPS];
    longint  reversal_cycle;
    longint  window_end_cycle;

    function new();
      open = 0;
      history = '0;
      restarts = 0;
      attempts = 0;
      ended_attempts = 0;
      dropped_anchor_word = -1;
      ended_cycle = -1;
      clear();
    endfunction

    // Clear everything of one detection, as at the opening of the search
    function void clear();
      words_taken = 0;
      detected    = 0;
      anchored    = 0;
      decided     = 0;
      accepted    = 0;
      reversed    = 0;
      window_done = 0;
      n_det = 0;
      detect_word = -1;
      metric_det = 0;
      anchor_word = -1;
      probe_word = -1;
      window_word = -1;
      window_last_word = -1;
      rotation = 0;
      best_score = 0;
      energy = 0;
      probe_shift = 0;
      n_rev = 0;
      turns = '{0, 0, 0};
      report_due = -1;
      verdict_due = -1;
      for (int i = 0; i < CORRELATOR_TAPS; i++) begin
        counters[i] = 0;
        folded[i] = 0;
      end
      reversal_cycle = -1;
      window_end_cycle = -1;
    endfunction

    // The search opens with the word read in the swap cycle; correlations are valid
    // from the third word taken, the first whose spans lie wholly in taken words.
    function void open_search(config_t search_cfg);
      cfg  = search_cfg;
      probe_weights(cfg, weights, scale);
      open = 1;
      restarts = 0;
      attempts = 0;
      ended_attempts = 0;
      dropped_anchor_word = -1;
      ended_cycle = -1;
      clear();
    endfunction

    function void close_search();
      open = 0;
    endfunction

    function int phase_of(longint n);
      return int'(n % CORRELATOR_TAPS);
    endfunction

    function int window_periods();
      return int'(cfg.window) + 1;
    endfunction

    // Take one deskewed word: raw samples and corrected samples
    function void take_word(longint cycle, word_t raw, word_t corrected);
      longint n;
      int     c [TEMPLATES];
      int     metric;
      int     best_metric;
      longint best_n;
      bit     found;
      int     phase;

      if (!open) begin
        for (int k = 0; k < SAMPLES; k++) history = {~corrected[8*k + 7], history[CORRELATOR_TAPS-1:1]};
        return;
      end

      // An attempt without a reversal ends at its verdict
      if (cycle == verdict_due && report_due < 0) begin
        dropped_anchor_word = anchor_word;
        dropped_share = share();
        dropped_turns = turns;
        restarts++;
        ended_cycle = cycle;
        verdict_due = -1;
      end

      found = 0;
      best_metric = -1;
      best_n = 0;
      for (int k = 0; k < SAMPLES; k++) begin
        n = 32 * cycle + k;
        raw_ring[n % RING] = sample_of(raw, k);
        history = {~corrected[8*k + 7], history[CORRELATOR_TAPS-1:1]};
        metric = 0;
        for (int j = 0; j < TEMPLATES; j++) begin
          c[j] = 2 * $countones(~(history ^ cfg.templates[j])) - CORRELATOR_TAPS;
          correlation[n % RING][j] = c[j];
          metric += c[j] * c[j];
        end

        // Hit counters until the detection
        if (words_taken >= 2 && !detected) begin
          phase = phase_of(n);
          if (metric >= int'(cfg.threshold)) begin
            if (counters[phase] == 2) begin
              if (metric > best_metric) begin
                best_metric = metric;
                best_n = n;
              end
              found = 1;
            end
            if (counters[phase] < 3) counters[phase]++;
          end else begin
            counters[phase] = 0;
          end
        end
      end

      if (detected && cycle > detect_word && may_anchor(cycle)) test_anchor(cycle);
      if (found && !detected) begin
        detected = 1;
        n_det = best_n;
        detect_word = cycle;
        metric_det = best_metric;
      end
      if (anchored && cycle >= window_word && cycle <= window_last_word) fold(cycle);
      if (anchored && !decided && cycle == probe_word + 2) decide();

      // Report the reversal, then the window once it has ended too
      if (cycle == report_due) begin
        reversed = 1;
        reversal_cycle = cycle;
      end
      if (reversed && !window_done && cycle >= window_last_word) begin
        window_done = 1;
        window_end_cycle = window_last_word;
      end
      words_taken++;
    endfunction

    // Reversed word: changed raw samples carry most of the magnitude, and the period
    // before carries at least half of it, which a burst's edge after quiet noise lacks
    function void test_anchor(longint cycle);
      longint n;
      logic signed [7:0] x;
      logic signed [7:0] previous;
      longint size;
      longint changed;
      longint unchanged;
      longint earlier;
      changed = 0;
      unchanged = 0;
      earlier = 0;
      for (int k = 0; k < SAMPLES; k++) begin
        n = 32 * cycle + k;
        x = raw_ring[n % RING];
        previous = raw_ring[(n - CORRELATOR_TAPS) % RING];

        // Ones' complement magnitudes, written out because Verilator 5.046 lost the sums
        // when a class function returned them
        size = x < 0 ? -longint'(x) - 1 : longint'(x);
        if ((x < 0) != (previous < 0)) changed += size;
        else unchanged += size;
        earlier += previous < 0 ? -longint'(previous) - 1 : longint'(previous);
      end
      if (2 * changed > 3 * unchanged && 2 * earlier >= changed + unchanged) begin
        if (anchored && verdict_due >= 0) ended_attempts++;
        anchored = 1;
        attempts++;
        anchor_word = cycle;
        probe_word = cycle + PROBE_AFTER_ANCHOR;
        window_word = cycle + (window_periods() == 1 ? SHORT_WINDOW_AFTER_ANCHOR : PROBE_AFTER_ANCHOR);
        window_last_word = window_word + 45 * window_periods() - 1;
        verdict_due = cycle + DESKEW_OUT_CYCLES + REPORT_AFTER_ANCHOR;
        decided = 0;
        accepted = 0;
        report_due = -1;
        turns = '{0, 0, 0};
        for (int i = 0; i < CORRELATOR_TAPS; i++) folded[i] = 0;
      end
    endfunction

    // A word can anchor outside the last anchor's guard, while no report is due by
    // the cycle its anchor would be found
    function bit may_anchor(longint cycle);
      if (reversed) return 0;
      if (anchored && cycle <= anchor_word + ANCHOR_GUARD_WORDS) return 0;
      if (report_due >= 0 && cycle + DESKEW_OUT_CYCLES + ANCHOR_AFTER_DESKEW >= report_due) return 0;
      return 1;
    endfunction

    // Fold the window onto one period, by sample distance from its start
    function void fold(longint cycle);
      longint n;
      for (int k = 0; k < SAMPLES; k++) begin
        n = 32 * cycle + k;
        folded[(n - 32 * window_word) % CORRELATOR_TAPS] += longint'(raw_ring[n % RING]);
      end
    endfunction

    // Phase decision on the probe, then the reversal test at the decided phase
    function void decide();
      longint m;
      longint sum [CORRELATOR_TAPS];
      longint first;
      longint candidate;
      longint turn;
      longint best_turn;

      decided = 1;
      m = 32 * probe_word;

      // Fold two periods
      for (int i = 0; i < CORRELATOR_TAPS; i++) begin
        sum[i] = longint'(raw_ring[(m + i) % RING]) + longint'(raw_ring[(m + CORRELATOR_TAPS + i) % RING]);
      end
      decide_probe(cfg, weights, scale, sum, energy, rotation, best_score, probe_shift, accepted);

      // Of three candidates at the decided phase, the one whose window turns most
      // against both neighbours, the first on a tie, if it turns far enough
      if (accepted) begin
        first = 32 * anchor_word - 32 + (((36 - rotation) % CORRELATOR_TAPS) + CORRELATOR_TAPS) % CORRELATOR_TAPS;
        for (int i = 0; i < 3; i++) begin
          candidate = first + CORRELATOR_TAPS * i;
          turn = neighbour_product(candidate) + neighbour_product(candidate + CORRELATOR_TAPS);
          turns[i] = turn;
          if (i == 0 || turn < best_turn) begin
            best_turn = turn;
            n_rev = candidate;
          end
        end
        if (best_turn <= -longint'(cfg.threshold >> 1)) begin
          report_due = anchor_word + DESKEW_OUT_CYCLES + REPORT_AFTER_ANCHOR;
        end
      end
    endfunction

    // M(n): the metric of the window ending at n
    function int metric_at(longint n);
      int metric;
      metric = 0;
      for (int j = 0; j < TEMPLATES; j++) metric += correlation[n % RING][j] * correlation[n % RING][j];
      return metric;
    endfunction

    // R(n): the window ending at n against the one a period before
    function longint neighbour_product(longint n);
      longint product;
      product = 0;
      for (int j = 0; j < TEMPLATES; j++) begin
        product += longint'(correlation[n % RING][j]) * longint'(correlation[(n - CORRELATOR_TAPS) % RING][j]);
      end
      return product;
    endfunction

    // Share of the probe's energy that the fit explains, for reports
    function real share();
      if (energy == 0) return 0.0;
      return real'(window_periods()) * real'(best_score) * 2.0 ** (scale + 2 * probe_shift - 18) / real'(energy);
    endfunction

    // Window sums from the folded window and the templates turned to the reversal
    function logic [SUM_WORDS-1:0][SUM_BITS-1:0] sums();
      logic [SUM_WORDS-1:0][SUM_BITS-1:0] result;
      longint sum_x;
      longint sum_xt;
      int     phase;
      sum_x = 0;
      for (int i = 0; i < CORRELATOR_TAPS; i++) sum_x += folded[i];
      result[0] = SUM_BITS'(sum_x);
      for (int j = 0; j < TEMPLATES; j++) begin
        sum_xt = 0;
        for (int i = 0; i < CORRELATOR_TAPS; i++) begin
          phase = int'(((32 * window_word + i - n_rev - 1) % CORRELATOR_TAPS + CORRELATOR_TAPS) % CORRELATOR_TAPS);
          if (cfg.templates[j][phase]) sum_xt += folded[i];
          else sum_xt -= folded[i];
        end
        result[j+1] = SUM_BITS'(sum_xt);
      end
      return result;
    endfunction
  endclass

  // Records and the write-back queue
  class store_model;
    row_t    state_rows [ONUS];
    taps_t   tap_rows [ONUS];
    int      queue_onu [$];
    longint  queue_enter [$];
    int      dropped;
    int      lost;
    longint  tap_wait;

    function new();
      tap_wait = 1024;
      clear();
    endfunction

    function void clear();
      for (int onu = 0; onu < ONUS; onu++) begin
        state_rows[onu] = '0;
        tap_rows[onu]   = '0;
      end
      queue_onu.delete();
      queue_enter.delete();
    endfunction

    function row_t sram_row(int onu, int sram);
      if (sram == 0) return state_rows[onu];
      return tap_rows[onu][SRAM_WIDTH*(sram - 1) +: SRAM_WIDTH];
    endfunction

    // Recall sees the newest complete source, which the model keeps as the row
    function state_t recall_seeds(int onu, logic use_defaults);
      return seed_state(state_rows[onu], use_defaults);
    endfunction

    function void write_row(int onu, int sram, row_t row);
      if (sram == 0) begin
        state_rows[onu] = row;
      end else begin
        tap_rows[onu][SRAM_WIDTH*(sram - 1) +: SRAM_WIDTH] = row;
      end
    endfunction

    function void burst_end(int onu, longint cycle);
      queue_onu.push_back(onu);
      queue_enter.push_back(cycle);
    endfunction

    function bit queue_full();
      return queue_onu.size() >= WRITEBACK_DEPTH;
    endfunction

    // Remove entries that stayed expired for another wait
    function void tick(longint cycle);
      for (int i = 0; i < queue_onu.size(); i++) begin
        if (cycle >= queue_enter[i] + 2 * tap_wait) begin
          queue_onu.delete(i);
          queue_enter.delete(i);
          lost++;
          i--;
        end
      end
    endfunction

    // Outcome of a complete record; within margin of a deadline it is undecided
    function record_outcome_t record_in(int onu, taps_t taps, longint cycle, longint margin);
      int oldest;
      int newer;
      longint expiry;
      tick(cycle);
      oldest = -1;
      newer  = 0;
      for (int i = 0; i < queue_onu.size(); i++) begin
        if (queue_onu[i] == onu) begin
          if (oldest < 0) oldest = i;
          else newer = 1;
        end
        if (cycle + margin >= queue_enter[i] + 2 * tap_wait) return RECORD_TOO_CLOSE;
      end
      if (oldest < 0) begin
        dropped++;
        return RECORD_DROPPED_NO_ENTRY;
      end
      expiry = queue_enter[oldest] + tap_wait;
      if (cycle + margin >= expiry && cycle - margin < expiry) return RECORD_TOO_CLOSE;
      queue_onu.delete(oldest);
      queue_enter.delete(oldest);
      if (cycle >= expiry && newer) begin
        dropped++;
        return RECORD_DROPPED_NEWER;
      end
      tap_rows[onu] = taps;
      return RECORD_COMMITTED;
    endfunction
  endclass

endpackage
