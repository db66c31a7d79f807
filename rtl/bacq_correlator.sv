// Template correlator

module bacq_correlator
  import bacq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 detect_clk,
  input  logic                                 clear,
  input  logic [SAMPLES-1:0]                   signs,
  input  logic                                 in_valid,
  input  logic [TEMPLATES*CORRELATOR_TAPS-1:0] templates,
  output logic [OFFSETS*TEMPLATES*9-1:0]       terms,
  output logic                                 terms_valid,
  output logic [9*SAMPLES-1:0]                 recent_signs
);

  localparam int TAPS = CORRELATOR_TAPS;
  localparam int PART = 15;
  localparam int PARTS = TAPS / PART;
  localparam int HISTORY_WORDS = 9;

  logic [SAMPLES-1:0]   history [HISTORY_WORDS];
  logic [3*SAMPLES-1:0] window;
  logic [3:0]           part_q [OFFSETS][TEMPLATES][PARTS];
  logic                 partial_valid;
  logic [1:0]           taken;

  // Keep the sign history
  // The first two words serve this correlator. The reversal test copies all
  // nine in the cycle its anchor is found.
  always_ff @(posedge clk) begin
    history[0] <= signs;
    for (int i = 1; i < HISTORY_WORDS; i++)
      history[i] <= history[i-1];
  end

  assign window = {signs, history[0], history[1]};
  always_comb begin
    for (int i = 0; i < HISTORY_WORDS; i++)
      recent_signs[SAMPLES*(8 - i) +: SAMPLES] = history[i];
  end

  // Match each template and count the three parts
  // Offset k ends at window sample 64 + k, so its taps start at 20 + k. The
  // matching runs on a clock that stops at the detection, after which only the
  // history serves.
  always_ff @(posedge detect_clk) begin
    for (int k = 0; k < OFFSETS; k++) begin
      for (int j = 0; j < TEMPLATES; j++) begin
        for (int i = 0; i < PARTS; i++)
          part_q[k][j][i] <= count_ones(window[20 + k + PART*i +: PART] ^ templates[TAPS*j + PART*i +: PART]);
      end
    end
  end

  // Add the parts and form the metric term
  // The term is h * (h + 1) with h = (|C| - 1) / 2, so that the metric is
  // 4 * (sum of terms) + 4 and needs no squares further on.
  always_ff @(posedge detect_clk) begin
    for (int k = 0; k < OFFSETS; k++) begin
      for (int j = 0; j < TEMPLATES; j++)
        terms[9*(TEMPLATES*k + j) +: 9] <= metric_term(6'(part_q[k][j][0]) + 6'(part_q[k][j][1]) + 6'(part_q[k][j][2]));
    end
  end

  // Mark correlations valid from the third word taken
  // clear comes with the first word of the search, which enters the history
  // at the same edge.
  always_ff @(posedge detect_clk) begin
    if (clear) begin
      taken <= 2'd1;
      partial_valid <= 1'b0;
      terms_valid <= 1'b0;
    end else begin
      if (taken != 2'd2)
        taken <= taken + 2'd1;
      partial_valid <= in_valid && taken == 2'd2;
      terms_valid <= partial_valid;
    end
  end

  // Count ones in full-adder groups of three
  function automatic logic [3:0] count_ones(input logic [PART-1:0] bits);
    logic [1:0] triples [5];
    triples[0] = 2'(bits[0]) + 2'(bits[1]) + 2'(bits[2]);
    triples[1] = 2'(bits[3]) + 2'(bits[4]) + 2'(bits[5]);
    triples[2] = 2'(bits[6]) + 2'(bits[7]) + 2'(bits[8]);
    triples[3] = 2'(bits[9]) + 2'(bits[10]) + 2'(bits[11]);
    triples[4] = 2'(bits[12]) + 2'(bits[13]) + 2'(bits[14]);
    return (4'(triples[0]) + 4'(triples[1])) + (4'(triples[2]) + 4'(triples[3])) + 4'(triples[4]);
  endfunction

  // Look the term up by count, which is shorter than forming h and its product
  function automatic logic [8:0] metric_term(input logic [5:0] count);
    case (count)
      6'd0: return 9'd506;
      6'd1: return 9'd462;
      6'd2: return 9'd420;
      6'd3: return 9'd380;
      6'd4: return 9'd342;
      6'd5: return 9'd306;
      6'd6: return 9'd272;
      6'd7: return 9'd240;
      6'd8: return 9'd210;
      6'd9: return 9'd182;
      6'd10: return 9'd156;
      6'd11: return 9'd132;
      6'd12: return 9'd110;
      6'd13: return 9'd90;
      6'd14: return 9'd72;
      6'd15: return 9'd56;
      6'd16: return 9'd42;
      6'd17: return 9'd30;
      6'd18: return 9'd20;
      6'd19: return 9'd12;
      6'd20: return 9'd6;
      6'd21: return 9'd2;
      6'd22: return 9'd0;
      6'd23: return 9'd0;
      6'd24: return 9'd2;
      6'd25: return 9'd6;
      6'd26: return 9'd12;
      6'd27: return 9'd20;
      6'd28: return 9'd30;
      6'd29: return 9'd42;
      6'd30: return 9'd56;
      6'd31: return 9'd72;
      6'd32: return 9'd90;
      6'd33: return 9'd110;
      6'd34: return 9'd132;
      6'd35: return 9'd156;
      6'd36: return 9'd182;
      6'd37: return 9'd210;
      6'd38: return 9'd240;
      6'd39: return 9'd272;
      6'd40: return 9'd306;
      6'd41: return 9'd342;
      6'd42: return 9'd380;
      6'd43: return 9'd420;
      6'd44: return 9'd462;
      6'd45: return 9'd506;
      default: return 9'd0;
    endcase
  endfunction

endmodule
