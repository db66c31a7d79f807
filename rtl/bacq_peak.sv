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
  input  logic [OFFSETS*TEMPLATES*6-1:0]       counts,
  input  logic                                 counts_valid,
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
  localparam int LOW_TAPS = 23;
  localparam int HIGH_TAPS = TAPS - LOW_TAPS;

  // Cycles from the deskew output of a word to its reversal decision
  localparam int REV_LATENCY = 12;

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
  logic        already_detected;

  logic        track_armed;
  logic [1:0]  track_wait;
  logic [4:0]  track_offset;
  logic        check_now;
  logic [4:0]  check_offset;
  logic [TAPS-1:0] check_window;
  logic [4:0]  check_low_q [TEMPLATES];
  logic [4:0]  check_high_q [TEMPLATES];
  logic        check1_valid;
  logic        check1_first;
  logic [4:0]  check1_offset;
  logic [5:0]  check_count_q [TEMPLATES];
  logic        check2_valid;
  logic        check2_first;
  logic [4:0]  check2_offset;
  logic signed [6:0]  reference [TEMPLATES];
  logic signed [6:0]  correlation [TEMPLATES];
  logic signed [15:0] reversal;
  logic        rev_hit;

  // Run the search clock from the marked word until the reversal is found
  // The gate opens in the cycle the first search word leaves the correction,
  // so that word enters the sign history at the clearing edge.
  assign clear = search_active && search_open_mark;
  assign search_enable = clear || (search_active && running && !rev_found);
  assign armed = detected && !rev_found;
  assign rev_event = enable_q && running && detected && !rev_found && rev_hit;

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

  // Form the metric as a score
  // With h = (|C| - 1) / 2 the metric is 4 * sum(h * (h + 1)) + 4, so the
  // 11-bit score ranks offsets like M and the threshold is scaled to match.
  assign score_threshold = (threshold == '0) ? '0 : 11'((threshold - 13'd1) >> 2);

  always_ff @(posedge search_clk) begin
    for (int k = 0; k < OFFSETS; k++) begin
      logic [10:0] sum;
      sum = '0;
      for (int j = 0; j < TEMPLATES; j++)
        sum = sum + 11'(half_square(counts[6*(TEMPLATES*k + j) +: 6]));
      score_q[k] <= sum;
      hit_q[k] <= sum >= score_threshold;
    end
  end

  always_ff @(posedge search_clk) begin
    if (clear)
      score_valid <= 1'b0;
    else
      score_valid <= counts_valid;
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
  // detected offset itself, which only stores its correlations.
  assign check_now = detect_q || (track_armed && track_wait == 2'd1);
  assign check_offset = detect_q ? detect_offset_q : track_offset;

  always_ff @(posedge search_clk) begin
    if (clear) begin
      track_armed <= 1'b0;
      track_wait <= 2'd0;
      track_offset <= '0;
    end else if (check_now) begin
      track_armed <= 1'b1;
      if (check_offset < 5'd19) begin
        track_wait <= 2'd1;
        track_offset <= check_offset + 5'd13;
      end else begin
        track_wait <= 2'd2;
        track_offset <= check_offset - 5'd19;
      end
    end else if (track_armed) begin
      track_wait <= track_wait - 2'd1;
    end
  end

  // Cut the 45-sample window at the check position
  always_comb begin
    check_window = '0;
    for (int o = 0; o < OFFSETS; o++) begin
      if (check_offset == o[4:0])
        check_window = lagged_signs[20 + o +: TAPS];
    end
  end

  // Correlate the check window
  always_ff @(posedge search_clk) begin
    for (int j = 0; j < TEMPLATES; j++) begin
      check_low_q[j] <= count_ones(24'(check_window[LOW_TAPS-1:0] ^ templates[TAPS*j +: LOW_TAPS]));
      check_high_q[j] <= count_ones(24'(check_window[TAPS-1:LOW_TAPS] ^ templates[TAPS*j + LOW_TAPS +: HIGH_TAPS]));
    end
    check1_first <= detect_q;
    check1_offset <= check_offset;
  end

  always_ff @(posedge search_clk) begin
    for (int j = 0; j < TEMPLATES; j++)
      check_count_q[j] <= 6'(check_low_q[j]) + 6'(check_high_q[j]);
    check2_first <= check1_first;
    check2_offset <= check1_offset;
  end

  always_ff @(posedge search_clk) begin
    if (clear) begin
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
    end else begin
      check1_valid <= check_now;
      check2_valid <= check1_valid;
    end
  end

  // Test the sign of R against the previous check
  always_comb begin
    reversal = '0;
    for (int j = 0; j < TEMPLATES; j++) begin
      correlation[j] = 7'(check_count_q[j]) * 7'sd2 - 7'sd45;
      reversal = reversal + 16'(correlation[j] * reference[j]);
    end
  end

  always_ff @(posedge search_clk) begin
    if (check2_valid) begin
      for (int j = 0; j < TEMPLATES; j++)
        reference[j] <= correlation[j];
    end
    rev_offset <= check2_offset;
    if (clear)
      rev_hit <= 1'b0;
    else
      rev_hit <= check2_valid && !check2_first && reversal < 0;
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

  // Return h * (h + 1) for a 45-tap count, where h = (|2 * count - 45| - 1) / 2
  function automatic logic [8:0] half_square(input logic [5:0] count);
    logic [4:0] h;
    if (count >= 6'd23)
      h = 5'(count - 6'd23);
    else
      h = 5'(6'd22 - count);
    return 9'(h) * 9'(h + 5'd1);
  endfunction

  function automatic logic [4:0] count_ones(input logic [23:0] bits);
    logic [1:0] triples [8];
    logic [2:0] pairs [4];
    logic [3:0] quads [2];
    for (int i = 0; i < 8; i++)
      triples[i] = 2'(bits[3*i]) + 2'(bits[3*i+1]) + 2'(bits[3*i+2]);
    for (int i = 0; i < 4; i++)
      pairs[i] = 3'(triples[2*i]) + 3'(triples[2*i+1]);
    for (int i = 0; i < 2; i++)
      quads[i] = 4'(pairs[2*i]) + 4'(pairs[2*i+1]);
    return 5'(quads[0]) + 5'(quads[1]);
  endfunction

endmodule
