// Reversed-word test on raw samples

module bacq_anchor
  import bacq_pkg::*;
(
  input  logic                 clk,
  input  logic                 search_clk,
  input  logic [WORD_BITS-1:0] in_data,
  output logic                 reversed
);

  localparam int TAPS = CORRELATOR_TAPS;
  localparam int GROUPS = 8;
  localparam int GROUP = SAMPLES / GROUPS;

  // The raw words arrive a cycle after they leave the deskew unit. Flags of
  // word c are seen in cycle c + 8, where detection of a window that ends in
  // word c - 1 is seen, so the peak search needs no look-back.
  localparam int ALIGN = 4;

  logic [SAMPLES-1:0] signs;
  logic [SAMPLES-1:0] signs_1;
  logic [SAMPLES-1:0] signs_2;
  logic [2*SAMPLES-1:0] earlier;
  logic [SAMPLES-1:0] changed;
  logic [9:0]         group_changed [GROUPS];
  logic [9:0]         group_kept [GROUPS];
  logic [11:0]        total_changed;
  logic [11:0]        total_kept;
  logic [10:0]        low_size;
  logic [10:0]        high_size;
  logic [10:0]        low_before;
  logic [10:0]        high_before;
  logic [10:0]        high_earlier;
  logic [11:0]        total_earlier;
  logic               flag;
  logic [ALIGN-1:0]   flag_delay;

  // Keep the raw signs of the two words before
  // These run on the free clock so that the first words of a search already
  // have their period before.
  always_comb begin
    for (int k = 0; k < SAMPLES; k++)
      signs[k] = in_data[8*k + 7];
  end

  always_ff @(posedge clk) begin
    signs_1 <= signs;
    signs_2 <= signs_1;
  end

  // Compare each sample with the one 45 samples before
  assign earlier = {signs_1, signs_2};

  always_comb begin
    for (int k = 0; k < SAMPLES; k++)
      changed[k] = signs[k] ^ earlier[k + 2 * SAMPLES - TAPS];
  end

  // Sum the magnitudes of changed and kept samples in groups
  always_ff @(posedge search_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [9:0] moved [GROUP];
      logic [9:0] kept [GROUP];
      for (int i = 0; i < GROUP; i++) begin
        logic [7:0] sample;
        logic [6:0] size;
        sample = in_data[8*(GROUP*g + i) +: 8];
        size = sample[6:0] ^ {7{sample[7]}};
        moved[i] = changed[GROUP*g + i] ? 10'(size) : 10'd0;
        kept[i] = changed[GROUP*g + i] ? 10'd0 : 10'(size);
      end
      group_changed[g] <= (moved[0] + moved[1]) + (moved[2] + moved[3]);
      group_kept[g] <= (kept[0] + kept[1]) + (kept[2] + kept[3]);
    end
  end

  // Sum the magnitudes of samples 0 to 18 and 19 to 31 of each word
  // The samples one period before word c are samples 19 to 31 of word c - 2
  // and 0 to 18 of word c - 1, so these two sums of the two words before give
  // the earlier samples' magnitude.
  always_ff @(posedge search_clk) begin
    logic [10:0] low [SAMPLES];
    logic [10:0] high [SAMPLES];
    for (int k = 0; k < SAMPLES; k++) begin
      logic [7:0] sample;
      logic [10:0] size;
      sample = in_data[8*k +: 8];
      size = 11'(sample[6:0] ^ {7{sample[7]}});
      low[k] = (k < 2 * SAMPLES - TAPS) ? size : '0;
      high[k] = (k < 2 * SAMPLES - TAPS) ? '0 : size;
    end
    for (int step = 1; step < SAMPLES; step = step * 2) begin
      for (int k = 0; k + step < SAMPLES; k = k + 2 * step) begin
        low[k] = low[k] + low[k + step];
        high[k] = high[k] + high[k + step];
      end
    end
    low_size <= low[0];
    high_size <= high[0];
    low_before <= low_size;
    high_before <= high_size;
    high_earlier <= high_before;
  end

  always_ff @(posedge search_clk) begin
    logic [11:0] sum_changed;
    logic [11:0] sum_kept;
    sum_changed = '0;
    sum_kept = '0;
    for (int g = 0; g < GROUPS; g++) begin
      sum_changed = sum_changed + 12'(group_changed[g]);
      sum_kept = sum_kept + 12'(group_kept[g]);
    end
    total_changed <= sum_changed;
    total_kept <= sum_kept;
    total_earlier <= 12'(high_earlier) + 12'(low_before);
  end

  // Mark the word reversed when 2 A > 3 U and the earlier samples are loud
  // The second test keeps the start of a burst after quiet noise, where the
  // samples change sign against noise, from passing for the inverted period.
  always_ff @(posedge search_clk) begin
    flag <= {1'b0, total_changed, 1'b0} > ({2'b00, total_kept} + {1'b0, total_kept, 1'b0})
            && {total_earlier, 1'b0} >= {1'b0, total_changed} + {1'b0, total_kept};
    flag_delay <= {flag_delay[ALIGN-2:0], flag};
  end

  assign reversed = flag_delay[ALIGN-1];

endmodule
