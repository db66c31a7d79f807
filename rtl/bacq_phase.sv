// Least-squares template phase of the probe

module bacq_phase
  import bacq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 phase_clk,
  input  logic                                 rst_n,
  input  logic                                 search_active,
  input  logic                                 cancel,
  input  logic                                 start,
  input  logic [WORD_BITS-1:0]                 in_data,
  input  logic [TEMPLATES*CORRELATOR_TAPS-1:0] templates,
  input  logic [WEIGHTS*WEIGHT_BITS-1:0]       weights,
  input  logic [SCALE_BITS-1:0]                weight_scale,
  input  logic [WINDOW_BITS-1:0]               window,
  output logic                                 phase_enable,
  output logic                                 done,
  output logic                                 accepted,
  output logic [5:0]                           rotation
);

  localparam int TAPS = CORRELATOR_TAPS;
  localparam int PART = 15;
  localparam int PARTS = TAPS / PART;

  // Steps count from the first probe word
  localparam int LAST_PROBE = 2;
  localparam int SCALE_STEP = 3;
  localparam int SUM_STEP = 4;
  localparam int MEAN_STEP = 5;
  localparam int FIRST_ISSUE = 6;
  localparam int LAST_ISSUE = FIRST_ISSUE + TAPS - 1;
  localparam int DONE_STEP = LAST_ISSUE + 6;

  logic              busy;
  logic [6:0]        step;
  logic [5:0]        issue;
  logic              issuing;

  logic signed [9:0] probe [TAPS];
  logic [2:0]        scale;
  logic signed [15:0] probe_total;
  logic signed [9:0] mean;
  logic signed [16:0] offset [TEMPLATES];
  logic signed [6:0] template_sum [TEMPLATES];

  logic [TAPS-1:0]   template_bits [TEMPLATES];
  logic [WEIGHTS*WEIGHT_BITS-1:0] weights_q;
  logic signed [19:0] square;
  logic              square_valid;
  logic [13:0]       part_q [TEMPLATES][PARTS];
  logic              valid_1;
  logic [5:0]        rotation_1;
  logic signed [8:0] beta [TEMPLATES];
  logic signed [8:0] beta_2 [TEMPLATES];
  logic              valid_2;
  logic [5:0]        rotation_2;
  logic signed [12:0] fit [TEMPLATES];
  logic              valid_3;
  logic [5:0]        rotation_3;
  logic signed [21:0] half [TEMPLATES];
  logic              valid_4;
  logic [5:0]        rotation_4;
  logic signed [22:0] score;
  logic              valid_5;
  logic [5:0]        rotation_5;
  logic signed [22:0] best_score;
  logic [5:0]        best_rotation;

  logic signed [23:0] energy;
  logic [46:0]       energy_limit;
  logic [46:0]       fitted_limit;
  logic signed [WEIGHT_BITS-1:0] weight [TEMPLATES][TEMPLATES];

  // Unpack the symmetric weights
  always_comb begin
    int index;
    index = 0;
    for (int j = 0; j < TEMPLATES; j++) begin
      for (int k = j; k < TEMPLATES; k++) begin
        weight[j][k] = signed'(weights_q[WEIGHT_BITS*index +: WEIGHT_BITS]);
        weight[k][j] = signed'(weights_q[WEIGHT_BITS*index +: WEIGHT_BITS]);
        index++;
      end
    end
  end

  // Step through the probe and the rotations
  // Each step is decoded a cycle ahead into a flag of its own, so that the
  // wide datapath sees register outputs only.
  logic [6:0]        step_next;
  logic              at_probe [3];
  logic              at_scale;
  logic              at_sum;
  logic              at_mean;
  logic              at_first;
  logic              at_limit;
  logic              at_last;
  logic              at_done;

  assign step_next = start ? '0 : step + 7'd1;
  assign issue = 6'(step - 7'(FIRST_ISSUE));
  assign phase_enable = start || busy;

  // A new anchor cancels the decision in progress a cycle before it starts again
  always_ff @(posedge clk) begin
    if (!rst_n || !search_active || cancel) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
      issuing <= 1'b0;
      at_probe <= '{default: 1'b0};
      at_scale <= 1'b0;
      at_sum <= 1'b0;
      at_mean <= 1'b0;
      at_first <= 1'b0;
      at_limit <= 1'b0;
      at_last <= 1'b0;
      at_done <= 1'b0;
    end else begin
      logic running;
      running = start || (busy && step != 7'(DONE_STEP));
      done <= at_done;
      busy <= running;
      if (running)
        step <= step_next;
      for (int w = 0; w < 3; w++)
        at_probe[w] <= running && step_next == 7'(w);
      at_scale <= running && step_next == 7'(SCALE_STEP);
      at_sum <= running && step_next == 7'(SUM_STEP);
      at_mean <= running && step_next == 7'(MEAN_STEP);
      at_first <= running && step_next == 7'(FIRST_ISSUE);
      issuing <= running && step_next >= 7'(FIRST_ISSUE) && step_next <= 7'(LAST_ISSUE);
      at_limit <= running && step_next == 7'(DONE_STEP - 2);
      at_last <= running && step_next == 7'(DONE_STEP - 1);
      at_done <= running && step_next == 7'(DONE_STEP);
    end
  end

  // Fold the 90 probe samples onto one period
  // Word 0 fills bins 0 to 31, word 1 bins 32 to 44 and then 0 to 18, and
  // the first 26 samples of word 2 bins 19 to 44. The probe then turns by
  // one bin a cycle while the rotations are scored.
  always_ff @(posedge phase_clk) begin
    if (at_probe[0]) begin
      for (int i = 0; i < TAPS; i++)
        probe[i] <= (i < SAMPLES) ? 10'(signed'(in_data[8*i +: 8])) : '0;
    end else if (at_probe[1]) begin
      for (int i = 0; i < TAPS; i++) begin
        if (i >= SAMPLES)
          probe[i] <= 10'(signed'(in_data[8*(i - SAMPLES) +: 8]));
        else if (i < 2 * SAMPLES - TAPS)
          probe[i] <= probe[i] + 10'(signed'(in_data[8*(i + TAPS - SAMPLES) +: 8]));
      end
    end else if (at_probe[LAST_PROBE]) begin
      for (int i = 2 * SAMPLES - TAPS; i < TAPS; i++)
        probe[i] <= probe[i] + 10'(signed'(in_data[8*(i + TAPS - 2 * SAMPLES) +: 8]));
    end else if (issuing) begin
      for (int i = 0; i < TAPS; i++)
        probe[i] <= probe[(i + TAPS - 1) % TAPS];
    end
  end

  // Find the scale that brings the probe into 6 bits
  // A value fits after a shift by s when its bits 9 to 5 + s equal its sign.
  always_ff @(posedge phase_clk) begin
    if (at_scale) begin
      logic [3:0] fits;
      fits = '1;
      for (int i = 0; i < TAPS; i++) begin
        for (int s = 0; s < 4; s++) begin
          for (int k = 5 + s; k < 9; k++) begin
            if (probe[i][k] != probe[i][9])
              fits[s] = 1'b0;
          end
        end
      end
      scale <= 3'd4;
      for (int s = 3; s >= 0; s--) begin
        if (fits[s])
          scale <= 3'(s);
      end
    end
  end

  // Take the mean of the probe out of every template sum
  // b_j = sum of P t_j - mu m_j, where m_j is the template's own sum and
  // 1457 / 2^16 stands for 1 / 45.
  always_ff @(posedge phase_clk) begin
    if (at_scale) begin
      for (int j = 0; j < TEMPLATES; j++)
        template_sum[j] <= 7'($countones(templates[TAPS*j +: TAPS])) * 7'sd2 - 7'sd45;
    end
  end

  always_ff @(posedge phase_clk) begin
    if (at_sum) begin
      logic signed [15:0] every [TAPS];
      for (int i = 0; i < TAPS; i++)
        every[i] = 16'(probe[i]);
      probe_total <= sum_all(every);
    end
    if (at_mean) begin
      mean <= 10'((28'(probe_total) * 28'sd1457 + 28'sd32768) >>> 16);
    end
    if (at_first) begin
      for (int j = 0; j < TEMPLATES; j++)
        offset[j] <= 17'(mean) * 17'(template_sum[j]) + 17'(probe_total);
    end
  end

  // Sum the probe under each template in three parts
  // At issue u bin i holds P[(i - u) mod 45], so the plain templates score
  // rotation u.
  // Copy the templates and weights for the scoring
  // Local copies keep the scoring's loads off the configuration chain.
  always_ff @(posedge phase_clk) begin
    if (at_scale) begin
      for (int j = 0; j < TEMPLATES; j++)
        template_bits[j] <= templates[TAPS*j +: TAPS];
      weights_q <= weights;
    end
  end

  always_ff @(posedge phase_clk) begin
    for (int j = 0; j < TEMPLATES; j++) begin
      for (int p = 0; p < PARTS; p++) begin
        logic signed [13:0] taken [PART];
        for (int i = 0; i < PART; i++)
          taken[i] = template_bits[j][PART*p + i] ? 14'(probe[PART*p + i]) : 14'sd0;
        part_q[j][p] <= sum_part(taken);
      end
    end
    valid_1 <= issuing;
    rotation_1 <= issue;
  end

  // beta = floor(b / 2^(s + 3)), b = 2 S - sum of P - mu m_j
  always_ff @(posedge phase_clk) begin
    for (int j = 0; j < TEMPLATES; j++) begin
      logic signed [16:0] sum;
      sum = 17'(signed'(part_q[j][0])) + 17'(signed'(part_q[j][1])) + 17'(signed'(part_q[j][2]));
      beta[j] <= 9'((sum * 17'sd2 - offset[j]) >>> (scale + 3'd3));
    end
    valid_2 <= valid_1;
    rotation_2 <= rotation_1;
  end

  // Weight the coefficients: a_j = floor(sum of w_jk beta_k / 8)
  always_ff @(posedge phase_clk) begin
    for (int j = 0; j < TEMPLATES; j++) begin
      logic signed [16:0] sum;
      sum = '0;
      for (int k = 0; k < TEMPLATES; k++)
        sum = sum + 17'(weight[j][k]) * 17'(beta[k]);
      fit[j] <= 13'(sum >>> 3);
      beta_2[j] <= beta[j];
    end
    valid_3 <= valid_2;
    rotation_3 <= rotation_2;
  end

  // Score the rotation from its four products
  always_ff @(posedge phase_clk) begin
    for (int j = 0; j < TEMPLATES; j++)
      half[j] <= 22'(beta_2[j]) * 22'(fit[j]);
    valid_4 <= valid_3;
    rotation_4 <= rotation_3;
  end

  always_ff @(posedge phase_clk) begin
    score <= (23'(half[0]) + 23'(half[1])) + (23'(half[2]) + 23'(half[3]));
    valid_5 <= valid_4;
    rotation_5 <= rotation_4;
  end

  // Keep the largest score, the lowest rotation on a tie
  always_ff @(posedge phase_clk) begin
    if (valid_5 && (rotation_5 == '0 || score > best_score)) begin
      best_score <= score;
      best_rotation <= rotation_5;
    end
  end

  // Add the energy of one bin a cycle
  // E = sum of P^2 - mu * sum of P, the probe's energy about its mean. Each
  // square is registered before it is added.
  always_ff @(posedge phase_clk) begin
    square <= 20'(probe[0]) * 20'(probe[0]);
    square_valid <= issuing;
    if (at_sum) begin
      energy <= '0;
    end else if (square_valid) begin
      energy <= energy + 24'(square);
    end else if (at_limit) begin
      energy <= energy - 24'(26'(mean) * 26'(probe_total));
    end
  end

  // Accept when 2 K score 2^(u + 2 s) > E 2^18, so that the fit explains
  // more than half of the probe's energy
  always_ff @(posedge phase_clk) begin
    if (at_last) begin
      logic [5:0] power;
      power = 6'(weight_scale) + 6'({scale, 1'b0});
      energy_limit <= 47'(energy[22:0]) << ((power > 6'd18) ? 6'd0 : 6'd18 - power);
    end
  end

  always_comb begin
    logic [5:0] power;
    logic [28:0] scaled;
    power = 6'(weight_scale) + 6'({scale, 1'b0});
    scaled = 29'(best_score[21:0]) * 29'({1'b0, window} + 3'd1) * 29'd2;
    fitted_limit = 47'(scaled) << ((power > 6'd18) ? power - 6'd18 : 6'd0);
  end

  always_ff @(posedge clk) begin
    if (at_done) begin
      accepted <= !best_score[22] && !energy[23] && fitted_limit > energy_limit;
      rotation <= best_rotation;
    end
  end

  // Add 15 values in a balanced tree
  function automatic logic signed [13:0] sum_part(input logic signed [13:0] values [PART]);
    return ((values[0] + values[1]) + (values[2] + values[3])) + ((values[4] + values[5]) + (values[6] + values[7]))
           + ((values[8] + values[9]) + (values[10] + values[11])) + ((values[12] + values[13]) + values[14]);
  endfunction

  // Add the 45 bins in three balanced parts
  function automatic logic signed [15:0] sum_all(input logic signed [15:0] values [TAPS]);
    logic signed [15:0] parts [PARTS];
    for (int p = 0; p < PARTS; p++) begin
      parts[p] = ((values[PART*p] + values[PART*p + 1]) + (values[PART*p + 2] + values[PART*p + 3]))
                 + ((values[PART*p + 4] + values[PART*p + 5]) + (values[PART*p + 6] + values[PART*p + 7]))
                 + ((values[PART*p + 8] + values[PART*p + 9]) + (values[PART*p + 10] + values[PART*p + 11]))
                 + ((values[PART*p + 12] + values[PART*p + 13]) + values[PART*p + 14]);
    end
    return parts[0] + parts[1] + parts[2];
  endfunction

endmodule
