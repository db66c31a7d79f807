// Bit-serial largest-root search

module bacq_search #(
  parameter int A_BITS = 29,
  parameter int B_BITS = 36,
  parameter int STEPS  = 10
) (
  input  logic              clk,
  input  logic              load,
  input  logic              step,
  input  logic [A_BITS-1:0] a,
  input  logic [B_BITS-1:0] b,
  output logic [STEPS-1:0]  result
);

  // The trial term a * 4^k starts at its widest and shifts right by two a step
  localparam int TERM_BITS = A_BITS + 2 * (STEPS - 1);
  localparam int LOW_BITS  = (TERM_BITS < B_BITS) ? TERM_BITS : B_BITS;

  logic [B_BITS-1:0]    remainder;
  logic [B_BITS-1:0]    partial;
  logic [TERM_BITS-1:0] term;
  logic [B_BITS-1:0]    term_low;
  logic                 term_fits;
  logic [B_BITS+1:0]    difference;
  logic                 accept;

  // Split the trial term
  assign term_low = B_BITS'(term[LOW_BITS-1:0]);

  if (TERM_BITS > B_BITS) begin : g_wide_term
    assign term_fits = ~|term[TERM_BITS-1:B_BITS];
  end else begin : g_narrow_term
    assign term_fits = 1'b1;
  end

  // Try the next bit: remainder - g * a * 2^(k+1) - a * 4^k must stay non-negative
  assign difference = {2'b00, remainder} - {2'b00, partial} - {2'b00, term_low};
  assign accept     = term_fits & ~difference[B_BITS+1];

  // The partial product g * a * 2^k never exceeds b once a bit is accepted, so
  // the B_BITS-wide update loses nothing.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= b;
      partial   <= '0;
      term      <= TERM_BITS'(a) << (2 * (STEPS - 1));
      result    <= '0;
    end else if (step) begin
      if (accept) begin
        remainder <= difference[B_BITS-1:0];
        partial   <= (partial >> 1) + term_low;
      end else begin
        partial   <= partial >> 1;
      end
      term   <= term >> 2;
      result <= {result[STEPS-2:0], accept};
    end
  end

endmodule
