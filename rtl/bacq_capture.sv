// ADC word capture

module bacq_capture
  import bacq_pkg::*;
(
  input  logic                 lane_clk,
  input  logic [WORD_BITS-1:0] adc_data,
  output logic [WORD_BITS-1:0] capture_data
);

  logic [WORD_BITS-1:0] falling_q;

  // Sample on the falling edge, which sits inside the ADC's stable window,
  // then move the word onto the rising edge.
  always_ff @(negedge lane_clk)
    falling_q <= adc_data;

  always_ff @(posedge lane_clk)
    capture_data <= falling_q;

endmodule
