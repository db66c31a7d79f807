// Quadrature corrector

module bacq_quadrature
  import bacq_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 coef_valid,
  input  logic [QUAD_BITS-1:0] coef_quad,
  input  logic [WORD_BITS-1:0] in_i,
  input  logic [WORD_BITS-1:0] in_q,
  input  logic                 swap_ahead,
  output logic [WORD_BITS-1:0] out_i,
  output logic [WORD_BITS-1:0] out_q
);

  // Each active copy serves 4 samples, so a quad bit drives some 40 loads
  // and its nets stay short across the 256-bit word
  localparam int GROUP_SAMPLES = 4;
  localparam int GROUPS        = SAMPLES / GROUP_SAMPLES;
  localparam int SUM_BITS_Q    = 19;

  logic                 load_ahead;
  logic [QUAD_BITS-1:0] quad_ahead;
  logic [GROUPS-1:0]    group_rst_n;
  logic [GROUPS-1:0]    swap;
  logic [QUAD_BITS-1:0] shadow_quad [GROUPS];
  logic [QUAD_BITS-1:0] active_quad [GROUPS];
  logic [WORD_BITS-1:0] stage_i;
  logic [WORD_BITS-1:0] stage_q;
  logic [WORD_BITS-1:0] corrected_q;

  // Register the load beside the corrector
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      load_ahead <= 1'b0;
    end else begin
      load_ahead <= coef_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    quad_ahead <= coef_quad;
  end

  // Give every group its own shadow, swap flag and reset
  // The load comes two cycles ahead, so each shadow copy already holds the
  // value that a load in the swap cycle brings, as in the lanes. The swap
  // mark comes one cycle ahead and is registered beside each group. The
  // reset of the copies is registered once more beside each group, which
  // is safe because nothing is swapped in the first cycles after reset.
  for (genvar g = 0; g < GROUPS; g++) begin : g_active
    always_ff @(posedge core_clk) begin
      group_rst_n[g] <= rst_n;
      swap[g]        <= swap_ahead;
    end

    always_ff @(posedge core_clk) begin
      if (!group_rst_n[g]) begin
        shadow_quad[g] <= DEFAULT_QUAD;
      end else if (load_ahead) begin
        shadow_quad[g] <= quad_ahead;
      end
    end

    // Swap with the word registered in the same edge, so that word is the
    // first one computed with the new value in the second stage
    always_ff @(posedge core_clk) begin
      if (!group_rst_n[g]) begin
        active_quad[g] <= DEFAULT_QUAD;
      end else if (swap[g]) begin
        active_quad[g] <= shadow_quad[g];
      end
    end
  end

  // First stage
  always_ff @(posedge core_clk) begin
    stage_i <= in_i;
    stage_q <= in_q;
  end

  // Correct each sample
  for (genvar k = 0; k < SAMPLES; k++) begin : g_sample
    logic signed [SAMPLE_BITS-1:0]     sample_i;
    logic signed [SAMPLE_BITS-1:0]     sample_q;
    logic signed [QUAD_BITS-1:0]       quad;
    logic signed [SUM_BITS_Q-1:0]      product;
    logic signed [SUM_BITS_Q-1:0]      sum;
    logic signed [SUM_BITS_Q-10:0]     scaled;

    assign sample_i = stage_i[SAMPLE_BITS*k +: SAMPLE_BITS];
    assign sample_q = stage_q[SAMPLE_BITS*k +: SAMPLE_BITS];
    assign quad     = active_quad[k / GROUP_SAMPLES];
    assign product  = SUM_BITS_Q'(quad) * SUM_BITS_Q'(sample_i);
    assign sum      = (SUM_BITS_Q'(sample_q) <<< 9) - product + SUM_BITS_Q'(256);
    assign scaled   = sum[SUM_BITS_Q-1:9];

    // Saturate to 8 bits
    always_comb begin
      if (scaled > 10'sd127) begin
        corrected_q[SAMPLE_BITS*k +: SAMPLE_BITS] = 8'h7F;
      end else if (scaled < -10'sd128) begin
        corrected_q[SAMPLE_BITS*k +: SAMPLE_BITS] = 8'h80;
      end else begin
        corrected_q[SAMPLE_BITS*k +: SAMPLE_BITS] = scaled[SAMPLE_BITS-1:0];
      end
    end
  end

  // Second stage
  always_ff @(posedge core_clk) begin
    out_i <= stage_i;
    out_q <= corrected_q;
  end

endmodule
