// Window accumulators

module bacq_accumulate
  import bacq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 window_clk,
  input  logic                                 rst_n,
  input  logic                                 search_active,
  input  logic                                 start,
  input  logic                                 abort,
  input  logic                                 report,
  input  logic [5:0]                           rotation,
  input  logic [WORD_BITS-1:0]                 in_data,
  input  logic [TEMPLATES*CORRELATOR_TAPS-1:0] templates,
  input  logic [WINDOW_BITS-1:0]               window,
  output logic                                 window_enable,
  output logic                                 sum_valid,
  output logic [SUM_BITS-1:0]                  sum_data
);

  localparam int TAPS = CORRELATOR_TAPS;
  localparam int GROUP = 9;
  localparam int GROUPS = TAPS / GROUP;

  // After the last window word the folds stand 13 places on from the frame of
  // the first word, since 45 K words turn the frame by 32 * (45 K - 1) mod 45.
  localparam int END_TURN = (SAMPLES * (TAPS - 1)) % TAPS;

  // With K = 1 the window starts 24 words later than the probe, so that the
  // phase is decided before the window ends, and its first sample lies
  // 32 * 24 mod 45 = 3 template phases on from the probe's.
  localparam int SHORT_DELAY = 24;
  localparam int SHORT_TURN = (SAMPLES * SHORT_DELAY) % TAPS;

  logic                active;
  logic                delayed;
  logic [4:0]          delay_left;
  logic                first_word;
  logic [7:0]          words_left;
  logic                reported;
  logic signed [15:0]  folds [TAPS];
  logic [2:0]          wait_count;
  logic                pass_active;
  logic [2:0]          pass;
  logic [TAPS-1:0]     turned [TEMPLATES];
  logic [TAPS-1:0]     mask;
  logic signed [19:0]  group_sum [GROUPS];
  logic                group_valid;
  logic [2:0]          group_pass;
  logic signed [20:0]  total;
  logic                total_valid;
  logic [2:0]          total_pass;
  logic signed [20:0]  sum_x;

  // Count the window words from the one after the anchor's start mark
  always_ff @(posedge clk) begin
    if (!rst_n || !search_active || abort) begin
      active <= 1'b0;
      delayed <= 1'b0;
      delay_left <= '0;
      first_word <= 1'b0;
      words_left <= '0;
    end else if (start) begin
      active <= window != '0;
      delayed <= window == '0;
      delay_left <= 5'(SHORT_DELAY);
      first_word <= 1'b1;
      words_left <= 8'(TAPS) * (8'(window) + 8'd1);
    end else if (delayed) begin
      delay_left <= delay_left - 5'd1;
      if (delay_left == 5'd1) begin
        delayed <= 1'b0;
        active <= 1'b1;
      end
    end else if (active) begin
      first_word <= 1'b0;
      words_left <= words_left - 8'd1;
      if (words_left == 8'd1)
        active <= 1'b0;
    end
  end

  assign window_enable = active;

  // Fold the window onto 45 sums in a turning frame
  // Fold q of word w holds the samples with window index 32 w + q (mod 45), so
  // each word's samples land in folds 0 to 31 and the folds turn by 32 places.
  always_ff @(posedge window_clk) begin
    for (int q = 0; q < TAPS; q++) begin
      logic signed [15:0] carried;
      carried = first_word ? '0 : folds[(q + SAMPLES) % TAPS];
      if (q < SAMPLES)
        folds[q] <= carried + 16'(signed'(in_data[8*q +: 8]));
      else
        folds[q] <= carried;
    end
  end

  // Turn the templates to the folds' end frame once the phase is reported
  always_ff @(posedge clk) begin
    if (!rst_n || !search_active || start)
      reported <= 1'b0;
    else if (report)
      reported <= 1'b1;
    if (report) begin
      logic [6:0] amount;
      amount = 7'(rotation) + 7'(END_TURN) + ((window == '0) ? 7'(SHORT_TURN) : 7'd0);
      if (amount >= 7'(TAPS))
        amount = amount - 7'(TAPS);
      if (amount >= 7'(TAPS))
        amount = amount - 7'(TAPS);
      for (int j = 0; j < TEMPLATES; j++)
        turned[j] <= rotate(templates[TAPS*j +: TAPS], 6'(amount));
    end
  end

  // Run five passes after the last word: all folds, then each template
  always_ff @(posedge clk) begin
    if (!rst_n || !search_active || abort) begin
      wait_count <= '0;
      pass_active <= 1'b0;
      pass <= '0;
    end else if (active && words_left == 8'd1) begin
      wait_count <= 3'd1;
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 3'd1;
      if (wait_count == 3'd1 && reported) begin
        pass_active <= 1'b1;
        pass <= '0;
      end
    end else if (pass_active) begin
      pass <= pass + 3'd1;
      if (pass == 3'(SUM_WORDS - 1))
        pass_active <= 1'b0;
    end
  end

  // Register each pass's mask as the pass starts
  // mask holds the mask of pass, set from the pass that comes next.
  always_ff @(posedge clk) begin
    logic [2:0] coming;
    coming = (wait_count == 3'd1 || !pass_active) ? 3'd0 : pass + 3'd1;
    mask <= '1;
    for (int j = 0; j < TEMPLATES; j++) begin
      if (coming == 3'(j + 1))
        mask <= turned[j];
    end
  end

  // Sum the masked folds in five groups, then the groups
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [19:0] taken [GROUP];
      for (int i = 0; i < GROUP; i++)
        taken[i] = mask[GROUP*g + i] ? 20'(folds[GROUP*g + i]) : 20'sd0;
      group_sum[g] <= ((taken[0] + taken[1]) + (taken[2] + taken[3])) + ((taken[4] + taken[5]) + (taken[6] + taken[7])) + taken[8];
    end
    group_pass <= pass;
    group_valid <= pass_active;
  end

  always_ff @(posedge clk) begin
    logic signed [20:0] sum;
    sum = '0;
    for (int g = 0; g < GROUPS; g++)
      sum = sum + 21'(group_sum[g]);
    total <= sum;
    total_pass <= group_pass;
    total_valid <= group_valid;
  end

  // Send Sx, then Sxt_j = 2 P_j - Sx
  always_ff @(posedge clk) begin
    if (!rst_n || !search_active) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= total_valid;
    end
    if (total_valid) begin
      if (total_pass == '0) begin
        sum_data <= total;
        sum_x <= total;
      end else begin
        sum_data <= total * 21'sd2 - sum_x;
      end
    end
  end

  // Turn a template so that bit q takes bit (q + amount) mod 45
  function automatic logic [TAPS-1:0] rotate(input logic [TAPS-1:0] value, input logic [5:0] amount);
    logic [TAPS-1:0] result;
    result = value;
    for (int b = 0; b < 6; b++) begin
      if (amount[b]) begin
        logic [TAPS-1:0] shifted;
        for (int q = 0; q < TAPS; q++)
          shifted[q] = result[(q + (1 << b)) % TAPS];
        result = shifted;
      end
    end
    return result;
  endfunction

endmodule
