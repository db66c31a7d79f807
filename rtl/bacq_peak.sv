// Peak search and reversal check

module bacq_peak
  import bacq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 detect_clk,
  input  logic                                 rst_n,
  input  logic                                 search_active,
  input  logic                                 search_open_mark,
  input  logic [10:0]                          word_index,
  input  logic [OFFSETS*TEMPLATES*9-1:0]       terms,
  input  logic                                 terms_valid,
  input  logic [9*SAMPLES-1:0]                 recent_signs,
  input  logic [TEMPLATES*CORRELATOR_TAPS-1:0] templates,
  input  logic [THRESHOLD_BITS-1:0]            threshold,
  input  logic                                 reversed,
  input  logic                                 phase_done,
  input  logic                                 phase_accepted,
  input  logic [5:0]                           phase_rotation,
  output logic                                 search_enable,
  output logic                                 detect_enable,
  output logic                                 clear,
  output logic                                 window_start,
  output logic                                 restart,
  output logic                                 report,
  output logic                                 rev_valid,
  output logic [POS_BITS-1:0]                  rev_pos
);

  localparam int TAPS = CORRELATOR_TAPS;
  localparam int PART = 9;
  localparam int PARTS = TAPS / PART;

  // The anchor is seen 8 cycles after its word leaves the deskew unit
  localparam int ANCHOR_LATENCY = 8;

  typedef struct packed {
    logic       reached;
    logic [10:0] score;
    logic [4:0]  offset;
  } candidate_t;

  logic        enable_q;
  logic        running;
  logic        detected;
  logic        anchored;
  logic        anchor_hit;
  logic [1:0]  anchor_guard;
  logic        rev_found;
  logic [10:0] anchor_word;
  logic [9*SAMPLES-1:0] held_signs;

  logic [10:0] score_threshold;
  logic [10:0] score_q [OFFSETS];
  logic        hit_q [OFFSETS];
  logic        score_valid;
  logic [1:0]  counter [TAPS];
  logic [1:0]  counter_update [TAPS];
  candidate_t  level1 [16];
  candidate_t  level2 [8];
  candidate_t  level3 [4];
  candidate_t  level4 [2];
  candidate_t  eight_q [8];
  candidate_t  two_q [2];
  candidate_t  winner;
  logic        detect_q;
  logic [4:0]  detect_offset_q;
  logic        already_detected;

  logic        check_active;
  logic [2:0]  check_step;
  logic [10*SAMPLES-1:0] held_padded;
  logic [8:0]  check_start;
  logic        decided_accept;
  logic [5:0]  base_phase;
  logic [95:0] check_source;
  logic [4:0]  check_shift;
  logic        source_valid;
  logic [2:0]  source_step;
  logic [TAPS-1:0] check_window;
  logic [3:0]  check_part_q [TEMPLATES][PARTS];
  logic        part_valid;
  logic [2:0]  part_step;
  logic signed [6:0] correlation [TEMPLATES];
  logic signed [6:0] previous [TEMPLATES];
  logic        correlation_valid;
  logic [2:0]  correlation_step;
  logic signed [16:0] reversal_limit;
  logic signed [16:0] margin [3];
  logic        verdict_due;
  logic        verdict;
  logic [1:0]  verdict_step;

  // Run the search clock from the marked word until the reversal is reported
  // The gate opens in the cycle the first search word leaves the correction,
  // so that word enters the sign history at the clearing edge.
  assign clear = search_active && search_open_mark;
  assign search_enable = clear || (search_active && running && !rev_found);

  // Run the correlator's matching and the hit counters until the detection
  assign detect_enable = clear || (search_active && running && !detected);

  // Take every reversed word after the detection as an anchor
  // A new anchor ends the attempt in progress at whatever step it has reached,
  // so a detection on the noise before a burst cannot hold the lane past the
  // burst's own inverted period. The three words after an anchor are skipped,
  // because the period after the inverted one is reversed as well.
  assign anchor_hit = enable_q && search_active && running && !rev_found && reversed && anchor_guard == '0
                      && (detected || detect_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      running <= 1'b0;
      detected <= 1'b0;
      anchored <= 1'b0;
      anchor_guard <= '0;
      window_start <= 1'b0;
    end else begin
      enable_q <= search_enable;
      window_start <= anchor_hit;
      if (!search_active || clear) begin
        running <= clear;
        detected <= 1'b0;
        anchored <= 1'b0;
        anchor_guard <= '0;
      end else begin
        if (enable_q && detect_q)
          detected <= 1'b1;
        if (anchor_hit) begin
          anchored <= 1'b1;
          anchor_guard <= 2'd3;
        end else if (anchor_guard != '0) begin
          anchor_guard <= anchor_guard - 2'd1;
        end
      end
    end
  end

  // Copy the sign words c_a - 4 to c_a + 4 for the reversal test
  always_ff @(posedge clk) begin
    if (anchor_hit) begin
      anchor_word <= word_index - 11'(ANCHOR_LATENCY);
      held_signs <= recent_signs;
    end
  end

  // Sum the metric terms into a score
  // The metric is 4 * score + 4, so the threshold is scaled to the score.
  assign score_threshold = (threshold == '0) ? '0 : 11'((threshold - 13'd1) >> 2);

  always_ff @(posedge detect_clk) begin
    for (int k = 0; k < OFFSETS; k++) begin
      logic [10:0] sum;
      sum = (11'(terms[9*(TEMPLATES*k) +: 9]) + 11'(terms[9*(TEMPLATES*k + 1) +: 9]))
            + (11'(terms[9*(TEMPLATES*k + 2) +: 9]) + 11'(terms[9*(TEMPLATES*k + 3) +: 9]));
      score_q[k] <= sum;
      hit_q[k] <= sum >= score_threshold;
    end
  end

  always_ff @(posedge detect_clk) begin
    if (clear)
      score_valid <= 1'b0;
    else
      score_valid <= terms_valid;
  end

  // Count hits per template phase
  // Counter q belongs to the phase of offset q in the current word, so the
  // array turns by 32 places every word and needs no phase arithmetic.
  always_comb begin
    for (int q = 0; q < TAPS; q++) begin
      if (q >= OFFSETS || !score_valid)
        counter_update[q] = counter[q];
      else if (!hit_q[q])
        counter_update[q] = 2'd0;
      else if (counter[q] == 2'd3)
        counter_update[q] = 2'd3;
      else
        counter_update[q] = counter[q] + 2'd1;
    end
  end

  always_ff @(posedge detect_clk) begin
    for (int q = 0; q < TAPS; q++) begin
      if (clear)
        counter[q] <= 2'd0;
      else
        counter[q] <= counter_update[(q + OFFSETS) % TAPS];
    end
  end

  // Pick the largest metric among offsets reaching 3
  always_comb begin
    for (int i = 0; i < 16; i++)
      level1[i] = larger(offer(5'(2*i)), offer(5'(2*i + 1)));
    for (int i = 0; i < 8; i++)
      level2[i] = larger(level1[2*i], level1[2*i + 1]);
  end

  always_ff @(posedge detect_clk) begin
    for (int i = 0; i < 8; i++) begin
      eight_q[i] <= level2[i];
      if (clear)
        eight_q[i].reached <= 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      level3[i] = larger(eight_q[2*i], eight_q[2*i + 1]);
    for (int i = 0; i < 2; i++)
      level4[i] = larger(level3[2*i], level3[2*i + 1]);
  end

  always_ff @(posedge detect_clk) begin
    for (int i = 0; i < 2; i++) begin
      two_q[i] <= level4[i];
      if (clear)
        two_q[i].reached <= 1'b0;
    end
  end

  assign winner = larger(two_q[0], two_q[1]);

  // Keep only the first detection
  always_ff @(posedge detect_clk) begin
    detect_offset_q <= winner.offset;
    if (clear) begin
      detect_q <= 1'b0;
      already_detected <= 1'b0;
    end else begin
      detect_q <= winner.reached && !already_detected;
      already_detected <= already_detected || winner.reached;
    end
  end

  // Place the reversal test at the decided phase
  // The last inverted sample n has n = 32 (c_a + 10) - 1 - r* (mod 45), and
  // the first candidate lies at 32 c_a - 32 + ((36 - r*) mod 45). Bit 0 of the
  // held signs is sample 32 c_a - 128, so the window before that candidate
  // starts at bit 7 + ((36 - r*) mod 45). The test reads five windows 45
  // bits apart: that one, the three candidates and the one after them.
  always_comb begin
    logic [6:0] phase;
    phase = 7'd36 - 7'(phase_rotation);
    if (phase[6])
      phase = phase + 7'(TAPS);
    base_phase = 6'(phase);
  end

  // A decision that ends in the cycle after a new anchor is the old attempt's
  always_ff @(posedge clk) begin
    if (!rst_n || !search_active || clear || anchor_hit) begin
      check_active <= 1'b0;
      check_step <= '0;
    end else if (phase_done && anchored && !window_start) begin
      check_active <= 1'b1;
      check_step <= '0;
      check_start <= 9'(base_phase) + 9'd7;
      decided_accept <= phase_accepted;
    end else if (check_active) begin
      check_step <= check_step + 3'd1;
      check_start <= check_start + 9'(TAPS);
      if (check_step == 3'd4)
        check_active <= 1'b0;
    end
  end

  // Take three held words around the window, then its 45 bits
  assign held_padded = {{SAMPLES{1'b0}}, held_signs};

  always_ff @(posedge clk) begin
    check_source <= held_padded[SAMPLES*check_start[7:5] +: 3*SAMPLES];
    check_shift <= check_start[4:0];
    source_step <= check_step;
    if (!rst_n || !search_active || clear || anchor_hit)
      source_valid <= 1'b0;
    else
      source_valid <= check_active;
  end

  always_comb begin
    check_window = '0;
    for (int o = 0; o < SAMPLES; o++) begin
      if (check_shift == 5'(o))
        check_window = check_source[o +: TAPS];
    end
  end

  // Correlate the window in five parts of 9
  always_ff @(posedge clk) begin
    for (int j = 0; j < TEMPLATES; j++) begin
      for (int i = 0; i < PARTS; i++)
        check_part_q[j][i] <= count_ones(check_window[PART*i +: PART] ^ templates[TAPS*j + PART*i +: PART]);
    end
    part_step <= source_step;
    if (!rst_n || !search_active || clear || anchor_hit)
      part_valid <= 1'b0;
    else
      part_valid <= source_valid;
  end

  // C_j = 2 (agreements) - 45, kept beside the previous window's
  // A sign bit of 0 agrees with a template bit of 1, so the XOR counts
  // agreements.
  always_ff @(posedge clk) begin
    if (part_valid) begin
      for (int j = 0; j < TEMPLATES; j++) begin
        logic [5:0] count;
        count = '0;
        for (int i = 0; i < PARTS; i++)
          count = count + 6'(check_part_q[j][i]);
        correlation[j] <= 7'(count) * 7'sd2 - 7'sd45;
        previous[j] <= correlation[j];
      end
    end
    correlation_step <= part_step;
    if (!rst_n || !search_active || clear || anchor_hit)
      correlation_valid <= 1'b0;
    else
      correlation_valid <= part_valid;
  end

  // Form R of each window against the one before, then S = R(n) + R(n + 45)
  // The candidate with the smallest S is taken when S <= -threshold / 2. At
  // the template phase the inverted window opposes both neighbours, which
  // makes S there about twice minus the metric, and about 0 a period either
  // side. Each R is kept with the limit already added.
  always_ff @(posedge clk) begin
    if (!rst_n || !search_active || clear || anchor_hit) begin
      verdict_due <= 1'b0;
    end else begin
      verdict_due <= correlation_valid && correlation_step == 3'd4;
      if (correlation_valid && correlation_step != 3'd0) begin
        logic signed [15:0] product;
        product = (16'(correlation[0]) * 16'(previous[0]) + 16'(correlation[1]) * 16'(previous[1]))
                  + (16'(correlation[2]) * 16'(previous[2]) + 16'(correlation[3]) * 16'(previous[3]));
        reversal_limit <= 17'(product) + 17'(signed'({4'b0000, threshold >> 1}));
        if (correlation_step >= 3'd2)
          margin[2'(correlation_step - 3'd2)] <= reversal_limit + 17'(product);
      end
    end
  end

  // Report the candidate with the smallest S, or end the attempt
  always_comb begin
    logic signed [16:0] least;
    least = margin[0];
    verdict_step = 2'd0;
    for (int c = 1; c < 3; c++) begin
      if (margin[c] < least) begin
        least = margin[c];
        verdict_step = 2'(c);
      end
    end
    verdict = decided_accept && least <= 17'sd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !search_active) begin
      rev_valid <= 1'b0;
      report <= 1'b0;
      restart <= 1'b0;
      rev_found <= 1'b0;
    end else begin
      rev_valid <= verdict_due && verdict && !rev_found && !anchor_hit;
      report <= verdict_due && verdict && !rev_found && !anchor_hit;
      restart <= verdict_due && !verdict && !rev_found && !anchor_hit;
      if (clear && search_open_mark)
        rev_found <= 1'b0;
      else if (verdict_due && verdict && !anchor_hit)
        rev_found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_due)
      rev_pos <= {anchor_word, 5'd0} + 16'(base_phase) - 16'd32 + 16'd45 * 16'(verdict_step);
  end

  // Offer offset q to the detection tree
  function automatic candidate_t offer(input logic [4:0] q);
    candidate_t result;
    result.reached = score_valid && hit_q[q] && counter[6'(q)][1];
    result.score = score_q[q];
    result.offset = q;
    return result;
  endfunction

  // Keep the first candidate on a tie, which is the lower offset
  function automatic candidate_t larger(input candidate_t first, input candidate_t second);
    if ({first.reached, first.score} >= {second.reached, second.score})
      return first;
    else
      return second;
  endfunction

  // Count ones in full-adder groups of three
  function automatic logic [3:0] count_ones(input logic [PART-1:0] bits);
    logic [1:0] triples [3];
    triples[0] = 2'(bits[0]) + 2'(bits[1]) + 2'(bits[2]);
    triples[1] = 2'(bits[3]) + 2'(bits[4]) + 2'(bits[5]);
    triples[2] = 2'(bits[6]) + 2'(bits[7]) + 2'(bits[8]);
    return 4'(triples[0]) + 4'(triples[1]) + 4'(triples[2]);
  endfunction

endmodule
