// Output staging

module bacq_output
  import bacq_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic [LANES*WORD_BITS-1:0] in_data,
  input  logic                       in_valid,
  input  logic                       in_burst,
  output logic [LANES*WORD_BITS-1:0] eq_sample_data,
  output logic                       eq_sample_valid,
  output logic                       eq_sample_burst
);

  logic [LANES*WORD_BITS-1:0] stage_data;
  logic                       stage_valid;
  logic                       stage_burst;

  // Data stages
  // Zero the whole word while the stream is invalid, also the lanes that are
  // still centred, because the equalizer sees all four lanes as one stream.
  always_ff @(posedge core_clk) begin
    stage_data     <= in_data;
    eq_sample_data <= stage_valid ? stage_data : '0;
  end

  // Qualifier stages
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid     <= 1'b0;
      stage_burst     <= 1'b0;
      eq_sample_valid <= 1'b0;
      eq_sample_burst <= 1'b0;
    end else begin
      stage_valid     <= in_valid;
      stage_burst     <= in_burst;
      eq_sample_valid <= stage_valid;
      eq_sample_burst <= stage_burst;
    end
  end

endmodule
