// Burst solver

module bacq_solver
  import bacq_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           clear,
  input  logic [LANES-1:0]               rev_valid,
  input  logic [LANES*POS_BITS-1:0]      rev_pos,
  input  logic [LANES-1:0]               sum_valid,
  input  logic [LANES*SUM_BITS-1:0]      sum_data,
  input  logic [25*MINV_BITS-1:0]        minv,
  input  logic [TARGET_BITS-1:0]         target,
  input  logic [LANES*SKEW_BITS-1:0]     seed_skew,
  input  logic [LANES*GAIN_BITS-1:0]     seed_gain,
  input  logic [2*QUAD_BITS-1:0]         seed_quad,
  output logic                           result_valid,
  output logic [LANES*DC_BITS-1:0]       result_dc,
  output logic [LANES*GAIN_BITS-1:0]     result_gain,
  output logic [LANES*SKEW_BITS-1:0]     result_skew,
  output logic [2*QUAD_BITS-1:0]         result_quad
);

  localparam int COEF_BITS   = 14;
  localparam int SQUARE_BITS = 2 * COEF_BITS;
  localparam int NORM_BITS   = 29;
  localparam int MIXED_BITS  = 30;
  localparam int DET_BITS    = 57;
  localparam int PART_BITS   = 41;
  localparam int WIDE_BITS   = 62;
  localparam int LAST_PHASE  = 16;

  logic                             solver_clk;
  logic                             gate_enable;

  logic                             rev_seen [LANES];
  logic [POS_BITS-1:0]              rev_index [LANES];
  logic                             release_burst;
  logic                             fit_clear;

  logic [1:0]                       fit_busy;
  logic [1:0]                       fit_done;
  logic [LANES*DC_BITS-1:0]         fit_dc;
  logic [LANES*TEMPLATES*COEF_BITS-1:0] fit_coef;

  logic                             lanes_in;
  logic                             start;
  logic                             running;
  logic [4:0]                       phase;

  logic [2*TEMPLATES*COEF_BITS-1:0] pair_coef;
  logic signed [SQUARE_BITS-1:0]    square_i [TEMPLATES];
  logic signed [SQUARE_BITS-1:0]    square_q [TEMPLATES];
  logic signed [SQUARE_BITS-1:0]    mixed [TEMPLATES];

  logic [NORM_BITS-1:0]             norm_i;
  logic [NORM_BITS-1:0]             norm_q;
  logic signed [MIXED_BITS-1:0]     mixed_sum;

  logic [2*TARGET_BITS-1:0]         target_square;
  logic signed [PART_BITS-1:0]      norm_part [3];
  logic signed [PART_BITS-1:0]      mixed_part [3];
  logic [2*TARGET_BITS+14:0]        target_part [2];
  logic [NORM_BITS+2*TARGET_BITS-1:0] target_norm;
  logic [NORM_BITS-1:0]             held_norm;
  logic                             held_negative;
  logic                             held_zero;

  logic [DET_BITS-1:0]              determinant;
  logic [DET_BITS-1:0]              mixed_square;

  logic                             pair_zero [2];
  logic                             pair_negative [2];
  logic [GAIN_BITS-1:0]             gain_i [2];
  logic [GAIN_BITS-1:0]             gain_q [2];
  logic [QUAD_BITS-2:0]             quad_magnitude [2];

  logic [LANES*GAIN_BITS-1:0]       held_seed_gain;
  logic [2*QUAD_BITS-1:0]           held_seed_quad;
  logic signed [POS_BITS:0]         skew_u [LANES];
  logic signed [POS_BITS:0]         skew_min;
  logic [SKEW_BITS-1:0]             skew_out [LANES];

  // Gate the clock while idle
  assign gate_enable = !rst_n || clear || (|sum_valid) || (|rev_valid) || start || running
                       || result_valid || (|fit_busy);

  bacq_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // Capture the reversal indices
  assign release_burst = running && phase == 5'(LAST_PHASE);
  assign fit_clear     = clear || release_burst;

  for (genvar l = 0; l < LANES; l++) begin : g_reversal
    always_ff @(posedge solver_clk) begin
      if (!rst_n || fit_clear) begin
        rev_seen[l] <= 1'b0;
      end else if (rev_valid[l]) begin
        rev_seen[l] <= 1'b1;
      end
    end

    always_ff @(posedge solver_clk) begin
      if (rev_valid[l]) begin
        rev_index[l] <= rev_pos[POS_BITS*l +: POS_BITS];
      end
    end
  end

  // Fit each lane pair
  for (genvar p = 0; p < 2; p++) begin : g_pair
    bacq_fit u_fit (
      .clk       (solver_clk),
      .rst_n     (rst_n),
      .clear     (fit_clear),
      .sum_valid (sum_valid[2*p +: 2]),
      .sum_data  (sum_data[2*SUM_BITS*p +: 2*SUM_BITS]),
      .minv      (minv),
      .busy      (fit_busy[p]),
      .done      (fit_done[p]),
      .fit_dc    (fit_dc[2*DC_BITS*p +: 2*DC_BITS]),
      .fit_coef  (fit_coef[2*TEMPLATES*COEF_BITS*p +: 2*TEMPLATES*COEF_BITS])
    );
  end

  // Sequence the shared pipeline, X one phase ahead of Y
  assign lanes_in = rev_seen[0] && rev_seen[1] && rev_seen[2] && rev_seen[3] && (&fit_done);
  assign start    = lanes_in && !running && !result_valid;

  always_ff @(posedge solver_clk) begin
    if (!rst_n || clear) begin
      running      <= 1'b0;
      phase        <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= release_burst;
      if (start) begin
        running <= 1'b1;
        phase   <= 5'd1;
      end else if (release_burst) begin
        running <= 1'b0;
        phase   <= '0;
      end else if (running) begin
        phase <= phase + 5'd1;
      end
    end
  end

  // Sample seeds and target
  always_ff @(posedge solver_clk) begin
    if (start) begin
      held_seed_gain <= seed_gain;
      held_seed_quad <= seed_quad;
      target_square  <= target * target;
    end
  end

  // Take one pair at a time. The shared stages load every cycle, because only
  // the phases that read them matter and the clock is gated when idle.
  always_ff @(posedge solver_clk) begin
    if (phase == 5'd1) begin
      pair_coef <= fit_coef[2*TEMPLATES*COEF_BITS +: 2*TEMPLATES*COEF_BITS];
    end else begin
      pair_coef <= fit_coef[0 +: 2*TEMPLATES*COEF_BITS];
    end
  end

  // Products of the coefficient vectors
  for (genvar j = 0; j < TEMPLATES; j++) begin : g_template
    logic signed [COEF_BITS-1:0] coef_i;
    logic signed [COEF_BITS-1:0] coef_q;

    assign coef_i = pair_coef[COEF_BITS*j +: COEF_BITS];
    assign coef_q = pair_coef[COEF_BITS*(TEMPLATES+j) +: COEF_BITS];

    always_ff @(posedge solver_clk) begin
      square_i[j] <= SQUARE_BITS'(coef_i) * SQUARE_BITS'(coef_i);
      square_q[j] <= SQUARE_BITS'(coef_q) * SQUARE_BITS'(coef_q);
      mixed[j]    <= SQUARE_BITS'(coef_i) * SQUARE_BITS'(coef_q);
    end
  end

  // Norms and mixed term
  always_ff @(posedge solver_clk) begin
    norm_i    <= NORM_BITS'(square_i[0]) + NORM_BITS'(square_i[1])
                 + NORM_BITS'(square_i[2]) + NORM_BITS'(square_i[3]);
    norm_q    <= NORM_BITS'(square_q[0]) + NORM_BITS'(square_q[1])
                 + NORM_BITS'(square_q[2]) + NORM_BITS'(square_q[3]);
    mixed_sum <= MIXED_BITS'(mixed[0]) + MIXED_BITS'(mixed[1])
                 + MIXED_BITS'(mixed[2]) + MIXED_BITS'(mixed[3]);
  end

  // Partial products on 10-bit slices, summed in the next stage
  always_ff @(posedge solver_clk) begin
    norm_part[0]  <= PART_BITS'(norm_i) * PART_BITS'(norm_q[28:20]);
    norm_part[1]  <= PART_BITS'(norm_i) * PART_BITS'(norm_q[19:10]);
    norm_part[2]  <= PART_BITS'(norm_i) * PART_BITS'(norm_q[9:0]);
    mixed_part[0] <= PART_BITS'(mixed_sum) * PART_BITS'($signed(mixed_sum[29:20]));
    mixed_part[1] <= PART_BITS'(mixed_sum) * PART_BITS'($signed({1'b0, mixed_sum[19:10]}));
    mixed_part[2] <= PART_BITS'(mixed_sum) * PART_BITS'($signed({1'b0, mixed_sum[9:0]}));
    target_part[0] <= target_square * norm_i[28:15];
    target_part[1] <= target_square * norm_i[14:0];
    held_norm     <= norm_i;
    held_negative <= mixed_sum[MIXED_BITS-1];
    held_zero     <= norm_i == '0;
  end

  // Determinant, never negative
  assign determinant = DET_BITS'((WIDE_BITS'(norm_part[0]) <<< 20) + (WIDE_BITS'(norm_part[1]) <<< 10)
                                 + WIDE_BITS'(norm_part[2]) - (WIDE_BITS'(mixed_part[0]) <<< 20)
                                 - (WIDE_BITS'(mixed_part[1]) <<< 10) - WIDE_BITS'(mixed_part[2]));
  assign mixed_square = DET_BITS'((WIDE_BITS'(mixed_part[0]) <<< 20) + (WIDE_BITS'(mixed_part[1]) <<< 10)
                                  + WIDE_BITS'(mixed_part[2]));
  assign target_norm  = ((NORM_BITS+2*TARGET_BITS)'(target_part[0]) << 15)
                        + (NORM_BITS+2*TARGET_BITS)'(target_part[1]);

  // Six searches, one set a pair. Each search takes its own copy of the
  // decoded phase one cycle early, since every flag drives some 200 flops.
  for (genvar p = 0; p < 2; p++) begin : g_search
    logic load [3];
    logic step [3];

    for (genvar k = 0; k < 3; k++) begin : g_flag
      always_ff @(posedge solver_clk) begin
        if (!rst_n || clear) begin
          load[k] <= 1'b0;
          step[k] <= 1'b0;
        end else begin
          load[k] <= running && phase == 5'(3 + p);
          if (k == 2) begin
            step[k] <= running && phase >= 5'(5 + p) && phase <= 5'(13 + p);
          end else begin
            step[k] <= running && phase >= 5'(4 + p) && phase <= 5'(13 + p);
          end
        end
      end
    end

    always_ff @(posedge solver_clk) begin
      if (load[0]) begin
        pair_zero[p]     <= held_zero;
        pair_negative[p] <= held_negative;
      end
    end

    bacq_search #(
      .A_BITS (NORM_BITS),
      .B_BITS (2*TARGET_BITS + 22),
      .STEPS  (GAIN_BITS)
    ) u_gain_i (
      .clk    (solver_clk),
      .load   (load[0]),
      .step   (step[0]),
      .a      (held_norm),
      .b      ({target_square, 22'd0}),
      .result (gain_i[p])
    );

    bacq_search #(
      .A_BITS (DET_BITS),
      .B_BITS (NORM_BITS + 2*TARGET_BITS + 22),
      .STEPS  (GAIN_BITS)
    ) u_gain_q (
      .clk    (solver_clk),
      .load   (load[1]),
      .step   (step[1]),
      .a      (determinant),
      .b      ({target_norm, 22'd0}),
      .result (gain_q[p])
    );

    bacq_search #(
      .A_BITS (DET_BITS),
      .B_BITS (DET_BITS + 18),
      .STEPS  (QUAD_BITS - 1)
    ) u_quad (
      .clk    (solver_clk),
      .load   (load[2]),
      .step   (step[2]),
      .a      (determinant),
      .b      ({mixed_square, 18'd0}),
      .result (quad_magnitude[p])
    );
  end

  // Skew from the reversal indices
  for (genvar l = 0; l < LANES; l++) begin : g_skew
    always_ff @(posedge solver_clk) begin
      if (start) begin
        skew_u[l] <= $signed({11'd0, seed_skew[SKEW_BITS*l +: SKEW_BITS]})
                     - (POS_BITS+1)'($signed(rev_index[l] - rev_index[0]));
      end
    end

    // The spread can reach 2^16 + 63, one bit more than either operand holds
    logic signed [POS_BITS+1:0] spread;

    assign spread = (POS_BITS+2)'(skew_u[l]) - (POS_BITS+2)'(skew_min);

    always_ff @(posedge solver_clk) begin
      if (running && phase == 5'd2) begin
        if (spread > (POS_BITS+2)'(MAX_SKEW)) begin
          skew_out[l] <= SKEW_BITS'(MAX_SKEW);
        end else begin
          skew_out[l] <= SKEW_BITS'(spread);
        end
      end
    end
  end

  always_ff @(posedge solver_clk) begin
    if (running && phase == 5'd1) begin
      skew_min <= minimum(minimum(skew_u[0], skew_u[1]), minimum(skew_u[2], skew_u[3]));
    end
  end

  // Results, seeds kept where the I lane carried nothing
  always_ff @(posedge solver_clk) begin
    if (release_burst) begin
      result_dc <= fit_dc;
      for (int p = 0; p < 2; p++) begin
        if (pair_zero[p]) begin
          result_gain[2*GAIN_BITS*p +: 2*GAIN_BITS] <= held_seed_gain[2*GAIN_BITS*p +: 2*GAIN_BITS];
          result_quad[QUAD_BITS*p +: QUAD_BITS]     <= held_seed_quad[QUAD_BITS*p +: QUAD_BITS];
        end else begin
          result_gain[2*GAIN_BITS*p +: 2*GAIN_BITS] <= {gain_q[p], gain_i[p]};
          if (pair_negative[p]) begin
            result_quad[QUAD_BITS*p +: QUAD_BITS] <= -{1'b0, quad_magnitude[p]};
          end else begin
            result_quad[QUAD_BITS*p +: QUAD_BITS] <= {1'b0, quad_magnitude[p]};
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        result_skew[SKEW_BITS*l +: SKEW_BITS] <= skew_out[l];
      end
    end
  end

  function automatic logic signed [POS_BITS:0] minimum(input logic signed [POS_BITS:0] first,
                                                       input logic signed [POS_BITS:0] other);
    return (other < first) ? other : first;
  endfunction

endmodule
