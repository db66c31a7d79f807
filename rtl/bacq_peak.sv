// Peak search and reversal check

module bacq_peak
  import bacq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 search_clk,
  input  logic                                 rst_n,
  input  logic                                 search_active,
  input  logic                                 search_open_mark,
  input  logic [10:0]                          word_index,
  input  logic [OFFSETS*TEMPLATES*9-1:0]       terms,
  input  logic                                 terms_valid,
  input  logic [3*SAMPLES-1:0]                 lagged_signs,
  input  logic [TEMPLATES*CORRELATOR_TAPS-1:0] templates,
  input  logic [THRESHOLD_BITS-1:0]            threshold,
  output logic                                 search_enable,
  output logic                                 clear,
  output logic                                 armed,
  output logic                                 rev_event,
  output logic [4:0]                           rev_offset,
  output logic                                 rev_valid,
  output logic [POS_BITS-1:0]                  rev_pos
);

  localparam int TAPS = CORRELATOR_TAPS;
  localparam int PART = 9;
  localparam int PARTS = TAPS / PART;

  // Cycles from the deskew output of a word to its reversal decision
  localparam int REV_LATENCY = 13;

  typedef struct packed {
    logic       reached;
    logic [10:0] score;
    logic [4:0]  offset;
  } candidate_t;

  logic        enable_q;
  logic        running;
  logic        detected;
  logic        rev_found;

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
  logic [OFFSETS-1:0] detect_select_q;
  logic        already_detected;

  logic        track_armed;
  logic [1:0]  track_wait;
  logic [4:0]  track_offset;
  logic [OFFSETS-1:0] track_select;
  logic        check_now;
  logic [4:0]  check_offset;
  logic [4:0]  next_offset;
  logic [OFFSETS-1:0] check_select;
  logic [TAPS-1:0] check_window;
  logic [3:0]  check_part_q [TEMPLATES][PARTS];
  logic        check1_valid;
  logic        check1_first;
  logic [4:0]  check1_offset;
  logic [5:0]  check_count_q [TEMPLATES];
  logic        check2_valid;
  logic        check2_first;
  logic [4:0]  check2_offset;
  logic        check3_valid;
  logic        check3_first;
  logic [4:0]  check3_offset;
  logic signed [6:0]  reference [TEMPLATES];
  logic signed [13:0] reference_sum;
  logic signed [6:0]  correlation [TEMPLATES];
  logic signed [14:0] pair_q [2];
  logic signed [13:0] pair_reference_sum;
  logic signed [15:0] reversal;
  logic        rev_hit;

  // Run the search clock from the marked word until the reversal is found
  // The gate opens in the cycle the first search word leaves the correction,
  // so that word enters the sign history at the clearing edge.
  assign clear = search_active && search_open_mark;
  assign search_enable = clear || (search_active && running && !rev_found);
  assign armed = detected && !rev_found;
  assign rev_event = enable_q && search_active && running && detected && !rev_found && rev_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      running <= 1'b0;
      detected <= 1'b0;
      rev_found <= 1'b0;
      rev_valid <= 1'b0;
    end else begin
      enable_q <= search_enable;
      rev_valid <= rev_event;
      if (!search_active || clear) begin
        running <= clear;
        detected <= 1'b0;
        rev_found <= 1'b0;
      end else begin
        if (enable_q && detect_q)
          detected <= 1'b1;
        if (rev_event)
          rev_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rev_event)
      rev_pos <= {word_index - 11'(REV_LATENCY), rev_offset};
  end

  // Sum the metric terms into a score
  // The metric is 4 * score + 4, so the threshold is scaled to the score.
  assign score_threshold = (threshold == '0) ? '0 : 11'((threshold - 13'd1) >> 2);

  always_ff @(posedge search_clk) begin
    for (int k = 0; k < OFFSETS; k++) begin
      logic [10:0] sum;
      sum = '0;
      for (int j = 0; j < TEMPLATES; j++)
        sum = sum + 11'(terms[9*(TEMPLATES*k + j) +: 9]);
      score_q[k] <= sum;
      hit_q[k] <= sum >= score_threshold;
    end
  end

  always_ff @(posedge search_clk) begin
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

  always_ff @(posedge search_clk) begin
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

  always_ff @(posedge search_clk) begin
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

  always_ff @(posedge search_clk) begin
    for (int i = 0; i < 2; i++) begin
      two_q[i] <= level4[i];
      if (clear)
        two_q[i].reached <= 1'b0;
    end
  end

  assign winner = larger(two_q[0], two_q[1]);

  // Keep only the first detection
  always_ff @(posedge search_clk) begin
    detect_offset_q <= winner.offset;
    for (int o = 0; o < OFFSETS; o++)
      detect_select_q[o] <= winner.offset == 5'(o);
    if (clear) begin
      detect_q <= 1'b0;
      already_detected <= 1'b0;
    end else begin
      detect_q <= winner.reached && !already_detected;
      already_detected <= already_detected || winner.reached;
    end
  end

  // Track the check positions n_det + 45 m
  // The lagged sign words line up with detect_q, so the first check is the
  // detected offset itself, which only stores its correlations. The check
  // offset is also kept one-hot to shorten the window mux.
  assign check_now = detect_q || (track_armed && track_wait == 2'd1);
  assign check_offset = detect_q ? detect_offset_q : track_offset;
  assign check_select = detect_q ? detect_select_q : track_select;
  assign next_offset = (check_offset < 5'd19) ? check_offset + 5'd13 : check_offset - 5'd19;

  always_ff @(posedge search_clk) begin
    if (clear) begin
      track_armed <= 1'b0;
      track_wait <= 2'd0;
    end else if (check_now) begin
      track_armed <= 1'b1;
      track_wait <= (check_offset < 5'd19) ? 2'd1 : 2'd2;
    end else if (track_armed) begin
      track_wait <= track_wait - 2'd1;
    end
  end

  always_ff @(posedge search_clk) begin
    if (check_now) begin
      track_offset <= next_offset;
      for (int o = 0; o < OFFSETS; o++)
        track_select[o] <= next_offset == 5'(o);
    end
  end

  // Cut the 45-sample window at the check position
  always_comb begin
    check_window = '0;
    for (int o = 0; o < OFFSETS; o++)
      check_window = check_window | (lagged_signs[20 + o +: TAPS] & {TAPS{check_select[o]}});
  end

  // Correlate the check window in three parts
  always_ff @(posedge search_clk) begin
    for (int j = 0; j < TEMPLATES; j++) begin
      for (int i = 0; i < PARTS; i++)
        check_part_q[j][i] <= count_ones(check_window[PART*i +: PART] ^ templates[TAPS*j + PART*i +: PART]);
    end
    check1_first <= detect_q;
    check1_offset <= check_offset;
  end

  always_ff @(posedge search_clk) begin
    for (int j = 0; j < TEMPLATES; j++) begin
      logic [5:0] count;
      count = '0;
      for (int i = 0; i < PARTS; i++)
        count = count + 6'(check_part_q[j][i]);
      check_count_q[j] <= count;
    end
    check2_first <= check1_first;
    check2_offset <= check1_offset;
  end

  always_ff @(posedge search_clk) begin
    if (clear) begin
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
      check3_valid <= 1'b0;
    end else begin
      check1_valid <= check_now;
      check2_valid <= check1_valid;
      check3_valid <= check2_valid;
    end
  end

  // Multiply by the previous check's correlations in pairs
  // R = sum of C_j * C_j[n - 45] is tested one stage later. The previous
  // values are kept with 45 times their sum, so that R needs no square of
  // the new counts: C_j * P_j = 2 * count_j * P_j - 45 * P_j.
  always_comb begin
    for (int j = 0; j < TEMPLATES; j++)
      correlation[j] = 7'(check_count_q[j]) * 7'sd2 - 7'sd45;
  end

  always_ff @(posedge search_clk) begin
    for (int i = 0; i < 2; i++)
      pair_q[i] <= 15'(signed'({1'b0, check_count_q[2*i]}) * reference[2*i]) + 15'(signed'({1'b0, check_count_q[2*i + 1]}) * reference[2*i + 1]);
    pair_reference_sum <= reference_sum;
    if (check2_valid) begin
      for (int j = 0; j < TEMPLATES; j++)
        reference[j] <= correlation[j];
      reference_sum <= 14'(correlation[0]) + 14'(correlation[1]) + 14'(correlation[2]) + 14'(correlation[3]);
    end
    check3_first <= check2_first;
    check3_offset <= check2_offset;
  end

  // Test the sign of R against the previous check
  assign reversal = 16'(pair_q[0]) * 16'sd2 + 16'(pair_q[1]) * 16'sd2 - 16'(pair_reference_sum) * 16'sd45;

  always_ff @(posedge search_clk) begin
    rev_offset <= check3_offset;
    if (clear)
      rev_hit <= 1'b0;
    else
      rev_hit <= check3_valid && !check3_first && reversal < 0;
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
