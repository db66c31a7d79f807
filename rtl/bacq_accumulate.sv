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
  localparam int GROUP = 4;
  localparam int GROUPS = SAMPLES / GROUP;
  localparam int GAP_SAMPLES = CORRELATOR_TAPS * WINDOW_GAP;

  // The reversal decision comes 13 cycles after the deskew output of its
  // word, and the samples wait here for 3 cycles. The first word that can
  // start the window is therefore 11 words after the reversal word.
  localparam int REV_LATENCY = 13;
  localparam int DELAY = 3;
  localparam int LEAD_WORDS = REV_LATENCY + 1 - DELAY;
  localparam int ROTATION_BASE = (SAMPLES * LEAD_WORDS - 1) % TAPS;

  logic [WORD_BITS-1:0] delay [DELAY];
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
  logic                 pending_next;
  logic                 active_next;
  logic                 first_next;
  logic [7:0]           words_next;
  logic [4:0]           offset_next;
  logic [SAMPLES-1:0]   mask_next;
  logic [TAPS-1:0]      phase_next [TEMPLATES];
  logic [SAMPLES-1:0]   take_x;
  logic [SAMPLES-1:0]   take_p [TEMPLATES];

  logic signed [9:0]    group_x [GROUPS];
  logic signed [9:0]    group_p [TEMPLATES][GROUPS];
  logic                 stage_valid;
  logic                 stage_first;
  logic                 stage_last;
  logic [20:0]          total_x;
  logic [20:0]          carry_x;
  logic [20:0]          total_p [TEMPLATES];
  logic [20:0]          carry_p [TEMPLATES];

  logic                 finish;
  logic [2:0]           send_index;

  // Hold the samples until the window start is known
  always_ff @(posedge window_clk) begin
    delay[0] <= in_data;
    for (int i = 1; i < DELAY; i++)
      delay[i] <= delay[i-1];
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

  always_comb begin
    for (int j = 0; j < TEMPLATES; j++)
      phase_next[j] = rev_event ? start_template[j] : rotate_back(phase_template[j], TAPS - SAMPLES);
  end

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < TEMPLATES; j++)
      phase_template[j] <= phase_next[j];
  end

  // Find the first window word and its first sample
  // The window starts at n_rev + 361, 11 words and 9 samples on, so it
  // starts at once when the offset does not carry and one word later when
  // it does. LEAD_WORDS must stay equal to those 11 words.
  assign start_offset = rev_offset + 5'(GAP_SAMPLES + 1);
  assign start_late = rev_offset >= 5'(SAMPLES - (GAP_SAMPLES + 1) % SAMPLES);
  assign start_words = 8'(TAPS) * (8'(window) + 8'd1) + 8'(start_offset != '0);
  assign last_word = words_left == 8'd1;

  always_comb begin
    pending_next = 1'b0;
    active_next = active;
    first_next = first_word;
    words_next = words_left;
    offset_next = first_offset;
    if (!search_active) begin
      active_next = 1'b0;
      first_next = 1'b0;
    end else if (rev_event) begin
      pending_next = start_late;
      active_next = !start_late;
      first_next = 1'b1;
      words_next = start_words;
      offset_next = start_offset;
    end else if (pending) begin
      active_next = 1'b1;
    end else if (active) begin
      first_next = 1'b0;
      words_next = words_left - 8'd1;
      active_next = !last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active <= 1'b0;
      first_word <= 1'b0;
      words_left <= '0;
      first_offset <= '0;
    end else begin
      pending <= pending_next;
      active <= active_next;
      first_word <= first_next;
      words_left <= words_next;
      first_offset <= offset_next;
    end
  end

  assign window_enable = armed || pending || active || stage_valid;

  // Select the samples of the next masked word
  // The selects are registered a cycle ahead, so the group sums start from
  // flops rather than from the window state.
  always_comb begin
    for (int k = 0; k < SAMPLES; k++)
      mask_next[k] = active_next && (!first_next || 5'(k) >= offset_next) && (words_next != 8'd1 || offset_next == '0 || 5'(k) < offset_next);
  end

  always_ff @(posedge window_clk) begin
    take_x <= mask_next;
    for (int j = 0; j < TEMPLATES; j++)
      take_p[j] <= mask_next & phase_next[j][SAMPLES-1:0];
  end

  // Sum groups of 4 samples
  always_ff @(posedge window_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [9:0] sum_x;
      logic signed [9:0] sum_p [TEMPLATES];
      sum_x = '0;
      for (int j = 0; j < TEMPLATES; j++)
        sum_p[j] = '0;
      for (int i = 0; i < GROUP; i++) begin
        logic signed [7:0] x;
        x = signed'(delay[DELAY-1][8*(GROUP*g + i) +: 8]);
        if (take_x[GROUP*g + i])
          sum_x = sum_x + 10'(x);
        for (int j = 0; j < TEMPLATES; j++) begin
          if (take_p[j][GROUP*g + i])
            sum_p[j] = sum_p[j] + 10'(x);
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

  // Accumulate Sx and the template sums P_j in carry-save form
  // Sxt_j is formed at the output as 2 * P_j - Sx, so no sample is negated.
  // The sums wrap in 21 bits, which the final values always fit.
  always_ff @(posedge window_clk) begin
    if (stage_valid) begin
      {total_x, carry_x} <= add_word(stage_first ? '0 : total_x, stage_first ? '0 : carry_x, group_x);
      for (int j = 0; j < TEMPLATES; j++)
        {total_p[j], carry_p[j]} <= add_word(stage_first ? '0 : total_p[j], stage_first ? '0 : carry_p[j], group_p[j]);
    end
  end

  // Send Sx once the last word is in, then Sxt_0 to Sxt_3
  always_ff @(posedge clk) begin
    if (!rst_n || !search_active) begin
      finish <= 1'b0;
      send_index <= '0;
      sum_valid <= 1'b0;
    end else begin
      finish <= stage_valid && stage_last;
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

  always_ff @(posedge clk) begin
    if (finish)
      sum_data <= total_x + carry_x;
    else if (send_index != '0)
      sum_data <= correlated_sum(send_index);
  end

  function automatic logic [20:0] correlated_sum(input logic [2:0] index);
    logic [20:0] result;
    result = '0;
    for (int j = 0; j < TEMPLATES; j++) begin
      if (index == 3'(j + 1))
        result = (total_p[j] + carry_p[j]) * 21'd2 - (total_x + carry_x);
    end
    return result;
  endfunction

  // Add eight group sums to a carry-save total in five full-adder levels
  function automatic logic [41:0] add_word(input logic [20:0] total, input logic [20:0] carry, input logic signed [9:0] groups [GROUPS]);
    logic [20:0] rows [10];
    rows[0] = total;
    rows[1] = carry;
    for (int g = 0; g < GROUPS; g++)
      rows[g + 2] = 21'(groups[g]);
    {rows[0], rows[1]} = compress(rows[0], rows[1], rows[2]);
    {rows[2], rows[3]} = compress(rows[3], rows[4], rows[5]);
    {rows[4], rows[5]} = compress(rows[6], rows[7], rows[8]);
    {rows[6], rows[7]} = compress(rows[0], rows[1], rows[2]);
    {rows[0], rows[1]} = compress(rows[3], rows[4], rows[5]);
    {rows[2], rows[3]} = compress(rows[6], rows[7], rows[9]);
    {rows[4], rows[5]} = compress(rows[0], rows[1], rows[2]);
    {rows[6], rows[7]} = compress(rows[3], rows[4], rows[5]);
    return {rows[6], rows[7]};
  endfunction

  function automatic logic [41:0] compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Turn a template so that bit q takes bit (q - amount) mod 45
  function automatic logic [TAPS-1:0] rotate_back(input logic [TAPS-1:0] value, input int amount);
    logic [TAPS-1:0] result;
    for (int q = 0; q < TAPS; q++)
      result[q] = value[(q + TAPS - amount) % TAPS];
    return result;
  endfunction

endmodule
