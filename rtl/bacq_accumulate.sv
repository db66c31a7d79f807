// Window accumulators

module bacq_accumulate
  import bacq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 window_clk,
  input  logic                                 rst_n,
  input  logic                                 search_active,
  input  logic                                 armed,
  input  logic                                 rev_event,
  input  logic [4:0]                           rev_offset,
  input  logic [WORD_BITS-1:0]                 in_data,
  input  logic [TEMPLATES*CORRELATOR_TAPS-1:0] templates,
  input  logic [WINDOW_BITS-1:0]               window,
  output logic                                 window_enable,
  output logic                                 sum_valid,
  output logic [SUM_BITS-1:0]                  sum_data
);

  localparam int TAPS = CORRELATOR_TAPS;
  localparam int GROUPS = SAMPLES / 8;
  localparam int GAP_SAMPLES = CORRELATOR_TAPS * WINDOW_GAP;

  // The reversal decision comes 12 cycles after the deskew output of its
  // word, and the samples wait here for 2 cycles. The first word that can
  // start the window is therefore 11 words after the reversal word.
  localparam int REV_LATENCY = 12;
  localparam int DELAY = 2;
  localparam int LEAD_WORDS = REV_LATENCY + 1 - DELAY;
  localparam int ROTATION_BASE = (SAMPLES * LEAD_WORDS - 1) % TAPS;

  logic [WORD_BITS-1:0] delay1;
  logic [WORD_BITS-1:0] delay2;
  logic [TAPS-1:0]      phase_template [TEMPLATES];
  logic [TAPS-1:0]      start_template [TEMPLATES];

  logic [4:0]           start_offset;
  logic                 start_late;
  logic [7:0]           start_words;
  logic [4:0]           first_offset;
  logic                 pending;
  logic                 active;
  logic                 first_word;
  logic [7:0]           words_left;
  logic                 last_word;
  logic [SAMPLES-1:0]   mask;

  logic signed [10:0]   group_x [GROUPS];
  logic signed [10:0]   group_p [TEMPLATES][GROUPS];
  logic                 stage_valid;
  logic                 stage_first;
  logic                 stage_last;
  logic signed [20:0]   total_x;
  logic signed [20:0]   total_p [TEMPLATES];
  logic signed [20:0]   word_x;
  logic signed [20:0]   word_p [TEMPLATES];

  logic                 finish;
  logic signed [20:0]   final_x;
  logic [2:0]           send_index;
  logic signed [20:0]   correlated;

  // Hold the samples until the window start is known
  always_ff @(posedge window_clk) begin
    delay1 <= in_data;
    delay2 <= delay1;
  end

  // Align the templates to the word in the masking stage
  // The word reached LEAD_WORDS after the reversal word has template phase
  // (ROTATION_BASE - k_rev + k) mod 45 at sample k, so the templates are
  // turned by the constant in wiring and by k_rev in five mux levels.
  always_comb begin
    for (int j = 0; j < TEMPLATES; j++) begin
      logic [TAPS-1:0] turned;
      for (int q = 0; q < TAPS; q++)
        turned[q] = templates[TAPS*j + (q + ROTATION_BASE) % TAPS];
      for (int b = 0; b < 5; b++) begin
        if (rev_offset[b])
          turned = rotate_back(turned, 1 << b);
      end
      start_template[j] = turned;
    end
  end

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < TEMPLATES; j++) begin
      if (rev_event)
        phase_template[j] <= start_template[j];
      else
        phase_template[j] <= rotate_back(phase_template[j], TAPS - SAMPLES);
    end
  end

  // Find the first window word and its first sample
  // The window starts at n_rev + 361, 11 words and 9 samples on, so it
  // starts at once when the offset does not carry and one word later when
  // it does. LEAD_WORDS must stay equal to those 11 words.
  assign start_offset = rev_offset + 5'(GAP_SAMPLES + 1);
  assign start_late = rev_offset >= 5'(SAMPLES - (GAP_SAMPLES + 1) % SAMPLES);
  assign start_words = 8'(TAPS) * (8'(window) + 8'd1) + 8'(start_offset != '0);
  assign last_word = words_left == 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || !search_active) begin
      pending <= 1'b0;
      active <= 1'b0;
      first_word <= 1'b0;
      words_left <= '0;
      first_offset <= '0;
    end else if (rev_event) begin
      pending <= start_late;
      active <= !start_late;
      first_word <= 1'b1;
      words_left <= start_words;
      first_offset <= start_offset;
    end else if (pending) begin
      pending <= 1'b0;
      active <= 1'b1;
    end else if (active) begin
      first_word <= 1'b0;
      words_left <= words_left - 8'd1;
      active <= !last_word;
    end
  end

  assign window_enable = armed || pending || active || stage_valid;

  // Mask the word to the window
  always_comb begin
    for (int k = 0; k < SAMPLES; k++)
      mask[k] = active && (!first_word || 5'(k) >= first_offset) && (!last_word || first_offset == '0 || 5'(k) < first_offset);
  end

  // Sum groups of 8 samples
  always_ff @(posedge window_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [10:0] sum_x;
      logic signed [10:0] sum_p [TEMPLATES];
      sum_x = '0;
      for (int j = 0; j < TEMPLATES; j++)
        sum_p[j] = '0;
      for (int i = 0; i < 8; i++) begin
        logic signed [7:0] x;
        x = mask[8*g + i] ? signed'(delay2[8*(8*g + i) +: 8]) : 8'sd0;
        sum_x = sum_x + 11'(x);
        for (int j = 0; j < TEMPLATES; j++) begin
          if (phase_template[j][8*g + i])
            sum_p[j] = sum_p[j] + 11'(x);
        end
      end
      group_x[g] <= sum_x;
      for (int j = 0; j < TEMPLATES; j++)
        group_p[j][g] <= sum_p[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !search_active) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= active;
      stage_first <= active && first_word;
      stage_last <= active && last_word;
    end
  end

  // Accumulate Sx and the template sums P_j
  // Sxt_j is formed at the output as 2 * P_j - Sx, so no sample is negated.
  // 2 * P_j may wrap in 21 bits, but the difference always fits.
  always_comb begin
    word_x = '0;
    for (int g = 0; g < GROUPS; g++)
      word_x = word_x + 21'(group_x[g]);
    for (int j = 0; j < TEMPLATES; j++) begin
      word_p[j] = '0;
      for (int g = 0; g < GROUPS; g++)
        word_p[j] = word_p[j] + 21'(group_p[j][g]);
    end
  end

  assign final_x = (stage_first ? 21'sd0 : total_x) + word_x;

  always_ff @(posedge window_clk) begin
    if (stage_valid) begin
      total_x <= final_x;
      for (int j = 0; j < TEMPLATES; j++)
        total_p[j] <= (stage_first ? 21'sd0 : total_p[j]) + word_p[j];
    end
  end

  // Send Sx with the last word, then Sxt_0 to Sxt_3
  assign finish = stage_valid && stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n || !search_active) begin
      send_index <= '0;
      sum_valid <= 1'b0;
    end else begin
      if (finish) begin
        send_index <= 3'd1;
        sum_valid <= 1'b1;
      end else if (send_index != '0 && send_index < 3'(SUM_WORDS)) begin
        send_index <= send_index + 3'd1;
        sum_valid <= 1'b1;
      end else begin
        send_index <= '0;
        sum_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    correlated = total_x;
    for (int j = 0; j < TEMPLATES; j++) begin
      if (send_index == 3'(j + 1))
        correlated = total_p[j] * 21'sd2 - total_x;
    end
  end

  always_ff @(posedge clk) begin
    if (finish || send_index != '0)
      sum_data <= finish ? final_x : correlated;
  end

  // Turn a template so that bit q takes bit (q - amount) mod 45
  function automatic logic [TAPS-1:0] rotate_back(input logic [TAPS-1:0] value, input int amount);
    logic [TAPS-1:0] result;
    for (int q = 0; q < TAPS; q++)
      result[q] = value[(q + TAPS - amount) % TAPS];
    return result;
  endfunction

endmodule
