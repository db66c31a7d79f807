// Template correlator

module bacq_correlator
  import bacq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 clear,
  input  logic [SAMPLES-1:0]                   signs,
  input  logic                                 in_valid,
  input  logic [TEMPLATES*CORRELATOR_TAPS-1:0] templates,
  output logic [OFFSETS*TEMPLATES*6-1:0]       counts,
  output logic                                 counts_valid,
  output logic [3*SAMPLES-1:0]                 lagged_signs
);

  localparam int TAPS = CORRELATOR_TAPS;
  localparam int LOW_TAPS = 23;
  localparam int HIGH_TAPS = TAPS - LOW_TAPS;
  localparam int HISTORY_WORDS = 8;

  logic [SAMPLES-1:0]   history [HISTORY_WORDS];
  logic [3*SAMPLES-1:0] window;
  logic [4:0]           low_q [OFFSETS][TEMPLATES];
  logic [4:0]           high_q [OFFSETS][TEMPLATES];
  logic                 partial_valid;
  logic [1:0]           taken;

  // Keep the sign history
  // The first two words serve this correlator, words 6 to 8 feed the
  // reversal check, which runs behind detection.
  always_ff @(posedge clk) begin
    history[0] <= signs;
    for (int i = 1; i < HISTORY_WORDS; i++)
      history[i] <= history[i-1];
  end

  assign window = {signs, history[0], history[1]};
  assign lagged_signs = {history[5], history[6], history[7]};

  // Match each template and count the two halves
  // Offset k ends at window sample 64 + k, so its taps start at 20 + k.
  always_ff @(posedge clk) begin
    for (int k = 0; k < OFFSETS; k++) begin
      for (int j = 0; j < TEMPLATES; j++) begin
        low_q[k][j] <= count_ones(24'(window[20 + k +: LOW_TAPS] ^ templates[TAPS*j +: LOW_TAPS]));
        high_q[k][j] <= count_ones(24'(window[20 + k + LOW_TAPS +: HIGH_TAPS] ^ templates[TAPS*j + LOW_TAPS +: HIGH_TAPS]));
      end
    end
  end

  // Add the halves
  always_ff @(posedge clk) begin
    for (int k = 0; k < OFFSETS; k++) begin
      for (int j = 0; j < TEMPLATES; j++)
        counts[6*(TEMPLATES*k + j) +: 6] <= 6'(low_q[k][j]) + 6'(high_q[k][j]);
    end
  end

  // Mark correlations valid from the third word taken
  // clear comes with the first word of the search, which enters the history
  // at the same edge.
  always_ff @(posedge clk) begin
    if (clear) begin
      taken <= 2'd1;
      partial_valid <= 1'b0;
      counts_valid <= 1'b0;
    end else begin
      if (taken != 2'd2)
        taken <= taken + 2'd1;
      partial_valid <= in_valid && taken == 2'd2;
      counts_valid <= partial_valid;
    end
  end

  // Count ones in full-adder groups of three, then add the group counts in
  // a balanced tree to keep the depth at about five adders.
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
