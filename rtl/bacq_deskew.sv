// Lane deskew

module bacq_deskew
  import bacq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] in_data,
  input  logic                 in_valid,
  input  logic                 in_swap,
  input  logic                 in_open,
  input  logic [SKEW_BITS-1:0] skew,
  output logic [WORD_BITS-1:0] out_data,
  output logic                 out_valid,
  output logic                 out_swap,
  output logic                 out_open,
  output logic                 stage_swap
);

  localparam int MIDDLE = SAMPLES + 7;

  logic [WORD_BITS-1:0]   previous1;
  logic [WORD_BITS-1:0]   previous2;
  logic [3*WORD_BITS-1:0] window;
  logic [MIDDLE*8-1:0]    middle;
  logic [MIDDLE*8-1:0]    middle_q;
  logic [2:0]             fine_q;
  logic                   stage_valid;
  logic                   stage_open;
  logic [WORD_BITS-1:0]   shifted;

  // Keep the two previous words
  always_ff @(posedge clk) begin
    previous1 <= in_data;
    previous2 <= previous1;
  end

  assign window = {in_data, previous1, previous2};

  // Coarse shift by multiples of 8 samples
  // middle[i] is window sample 57 - 8 * skew[5:3] + i.
  always_comb begin
    middle = '0;
    for (int a = 0; a < 8; a++) begin
      if (skew[5:3] == a[2:0])
        middle = window[(57 - 8 * a) * 8 +: MIDDLE * 8];
    end
  end

  always_ff @(posedge clk) begin
    middle_q <= middle;
    fine_q <= skew[2:0];
  end

  // Fine shift by 0 to 7 samples
  always_comb begin
    shifted = '0;
    for (int b = 0; b < 8; b++) begin
      if (fine_q == b[2:0])
        shifted = middle_q[(7 - b) * 8 +: WORD_BITS];
    end
  end

  always_ff @(posedge clk)
    out_data <= shifted;

  // Carry the valid, swap and search marks with the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_swap <= 1'b0;
      stage_open <= 1'b0;
      out_valid <= 1'b0;
      out_swap <= 1'b0;
      out_open <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      stage_swap <= in_swap;
      stage_open <= in_open;
      out_valid <= stage_valid;
      out_swap <= stage_swap;
      out_open <= stage_open;
    end
  end

endmodule
