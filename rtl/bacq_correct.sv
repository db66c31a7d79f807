// DC and gain correction

module bacq_correct
  import bacq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WORD_BITS-1:0] in_data,
  input  logic                 in_valid,
  input  logic                 in_swap,
  input  logic                 in_open,
  input  logic [DC_BITS-1:0]   dc,
  input  logic [GAIN_BITS-1:0] gain,
  input  logic                 dc_load,
  output logic [WORD_BITS-1:0] out_data,
  output logic                 out_valid,
  output logic                 out_swap,
  output logic                 out_open
);

  localparam int GROUPS = SAMPLES / 8;

  logic signed [DC_BITS-1:0]   dc_group [GROUPS];
  logic        [GAIN_BITS-1:0] gain_group [GROUPS];
  logic signed [10:0]          offset_q [SAMPLES];
  logic signed [15:0]          low_q [SAMPLES];
  logic signed [15:0]          high_q [SAMPLES];
  logic [2:0]                  valid_q;
  logic [2:0]                  swap_q;
  logic [2:0]                  open_q;

  // Load the active copies with the word that carries the swap
  // dc is used one stage before gain, so dc loads one cycle earlier.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        dc_group[g] <= DEFAULT_DC;
        gain_group[g] <= DEFAULT_GAIN;
      end else begin
        if (dc_load)
          dc_group[g] <= dc;
        if (in_swap)
          gain_group[g] <= gain;
      end
    end
  end

  // Remove the offset
  always_ff @(posedge clk) begin
    for (int k = 0; k < SAMPLES; k++)
      offset_q[k] <= 11'(signed'(in_data[8*k +: 8]) * 4) - 11'(dc_group[k / 8]);
  end

  // Multiply by the two halves of the gain
  always_ff @(posedge clk) begin
    for (int k = 0; k < SAMPLES; k++) begin
      low_q[k] <= 16'(offset_q[k]) * 16'(signed'({1'b0, gain_group[k / 8][4:0]}));
      high_q[k] <= 16'(offset_q[k]) * 16'(signed'({1'b0, gain_group[k / 8][9:5]}));
    end
  end

  // Round, shift by 9 and saturate
  always_ff @(posedge clk) begin
    for (int k = 0; k < SAMPLES; k++)
      out_data[8*k +: 8] <= saturate(21'(high_q[k]) * 32 + 21'(low_q[k]));
  end

  function automatic logic [7:0] saturate(input logic signed [20:0] product);
    logic signed [20:0] rounded;
    rounded = (product + 21'sd256) >>> 9;
    if (rounded > 21'sd127)
      return 8'h7f;
    else if (rounded < -21'sd128)
      return 8'h80;
    else
      return rounded[7:0];
  endfunction

  // Carry the valid, swap and search marks with the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      swap_q <= '0;
      open_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
      swap_q <= {swap_q[1:0], in_swap};
      open_q <= {open_q[1:0], in_open};
    end
  end

  assign out_valid = valid_q[2];
  assign out_swap = swap_q[2];
  assign out_open = open_q[2];

endmodule
