// Split countdown

module bacq_countdown #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  input  logic             step,
  output logic [WIDTH-1:0] count,
  output logic [WIDTH-1:0] stepped,
  output logic             zero
);

  // Each 4-bit digit keeps a registered zero flag, so a borrow is the AND of a
  // few flags and the counter never builds a carry chain across its width.
  // WIDTH must be a multiple of 4.
  localparam int DIGITS = WIDTH / 4;

  logic [WIDTH-1:0]  digits;
  logic [WIDTH-1:0]  digits_stepped;
  logic [DIGITS-1:0] digit_zero;
  logic [DIGITS-1:0] digit_zero_stepped;
  logic [DIGITS-1:0] lower_zero;
  logic              moving;

  assign zero   = &digit_zero;
  assign moving = step && !zero;

  // Borrow through the digits
  assign lower_zero[0] = 1'b1;

  for (genvar d = 1; d < DIGITS; d++) begin : g_lower
    assign lower_zero[d] = lower_zero[d-1] && digit_zero[d-1];
  end

  // Step each digit
  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    logic borrow;

    assign borrow = moving && lower_zero[d];

    assign digits_stepped[4*d +: 4]  = borrow ? digits[4*d +: 4] - 4'd1 : digits[4*d +: 4];
    assign digit_zero_stepped[d]     = borrow ? digits[4*d +: 4] == 4'd1 : digit_zero[d];

    always_ff @(posedge clk) begin
      if (load) begin
        digits[4*d +: 4] <= value[4*d +: 4];
        digit_zero[d]    <= value[4*d +: 4] == 4'd0;
      end else begin
        digits[4*d +: 4] <= digits_stepped[4*d +: 4];
        digit_zero[d]    <= digit_zero_stepped[d];
      end
    end
  end

  assign count   = digits;
  assign stepped = digits_stepped;

endmodule
