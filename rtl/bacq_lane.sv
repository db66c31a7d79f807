// Lane partition

module bacq_lane
  import bacq_pkg::*;
(
  // ADC side, north edge
  input  logic                   lane_clk,
  input  logic                   lane_rst_n,
  input  logic [WORD_BITS-1:0]   adc_data,

  // Core side, south edge
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,

  // Serial configuration
  input  logic                   cfg_valid,
  input  logic [CFG_BEAT-1:0]    cfg_data,

  // Coefficients
  input  logic                   coef_valid,
  input  logic [DC_BITS-1:0]     coef_dc,
  input  logic [GAIN_BITS-1:0]   coef_gain,
  input  logic [SKEW_BITS-1:0]   coef_skew,
  input  logic                   coef_swap,

  // Burst control
  input  logic                   search_open,

  // Sample stream
  output logic [WORD_BITS-1:0]   sample_data,
  output logic                   sample_valid,
  output logic                   sample_swap,

  // Estimator results
  output logic                   rev_valid,
  output logic [POS_BITS-1:0]    rev_pos,
  output logic                   sum_valid,
  output logic [SUM_BITS-1:0]    sum_data,

  // Status
  output logic                   slip_event
);

  localparam int TEMPLATE_BITS = TEMPLATES * CORRELATOR_TAPS;

  logic                     rst_n;
  logic [10:0]              word_index;

  logic                     lane_clock;
  logic [WORD_BITS-1:0]     capture_data;
  logic [WORD_BITS-1:0]     read_data;
  logic                     read_valid;

  logic                     config_clk;
  logic                     shadow_clk;
  logic                     search_clk;
  logic                     detect_clk;
  logic                     window_clk;
  logic                     phase_clk;
  logic                     config_enable;
  logic                     shadow_enable;
  logic                     search_enable;
  logic                     detect_enable;
  logic                     window_enable;
  logic                     phase_enable;

  logic [TEMPLATE_BITS-1:0] templates;
  logic [THRESHOLD_BITS-1:0] threshold;
  logic [WINDOW_BITS-1:0]   window;
  logic [WEIGHTS*WEIGHT_BITS-1:0] weights;
  logic [SCALE_BITS-1:0]    weight_scale;
  logic [DC_BITS-1:0]       active_dc;
  logic [GAIN_BITS-1:0]     active_gain;
  logic [SKEW_BITS-1:0]     active_skew;
  logic                     read_swap;
  logic                     read_open;
  logic                     search_active;

  logic [WORD_BITS-1:0]     deskew_data;
  logic [WORD_BITS-1:0]     raw_data;
  logic                     phase_start;
  logic                     deskew_valid;
  logic                     deskew_swap;
  logic                     deskew_open;
  logic                     deskew_stage_swap;

  logic [WORD_BITS-1:0]     corrected_data;
  logic                     corrected_valid;
  logic                     corrected_swap;
  logic                     corrected_open;
  logic [SAMPLES-1:0]       signs;

  logic                     clear;
  logic [OFFSETS*TEMPLATES*9-1:0] terms;
  logic                     terms_valid;
  logic [9*SAMPLES-1:0]     recent_signs;
  logic                     reversed;
  logic                     window_start;
  logic                     restart;
  logic                     report;
  logic                     phase_done;
  logic                     phase_accepted;
  logic [5:0]               phase_rotation;

  // Register the core reset once more
  always_ff @(posedge core_clk)
    rst_n <= core_rst_n;

  // Count words at the deskew output
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      word_index <= '0;
    else
      word_index <= word_index + 11'd1;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // Clock gates
  bacq_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  bacq_clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  bacq_clock_gate u_search_gate (
    .clk         (core_clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  bacq_clock_gate u_detect_gate (
    .clk         (core_clk),
    .enable      (detect_enable),
    .test_enable (scan_en),
    .gated_clk   (detect_clk)
  );

  bacq_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  bacq_clock_gate u_phase_gate (
    .clk         (core_clk),
    .enable      (phase_enable),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  // Select the scan clock for the lane tree
  bacq_clock_mux u_lane_clock_mux (
    .clk0    (lane_clk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (lane_clock)
  );

  // Capture and elastic buffer
  bacq_capture u_capture (
    .lane_clk     (lane_clock),
    .adc_data     (adc_data),
    .capture_data (capture_data)
  );

  bacq_elastic u_elastic (
    .lane_clk   (lane_clock),
    .lane_rst_n (lane_rst_n),
    .write_data (capture_data),
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .read_data  (read_data),
    .read_valid (read_valid),
    .slip_event (slip_event)
  );

  // Configuration and coefficients
  bacq_lane_ctrl u_ctrl (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .config_clk    (config_clk),
    .shadow_clk    (shadow_clk),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .coef_valid    (coef_valid),
    .coef_dc       (coef_dc),
    .coef_gain     (coef_gain),
    .coef_skew     (coef_skew),
    .coef_swap     (coef_swap),
    .search_open   (search_open),
    .config_enable (config_enable),
    .shadow_enable (shadow_enable),
    .templates     (templates),
    .threshold     (threshold),
    .window        (window),
    .weights       (weights),
    .weight_scale  (weight_scale),
    .active_dc     (active_dc),
    .active_gain   (active_gain),
    .active_skew   (active_skew),
    .read_swap     (read_swap),
    .read_open     (read_open),
    .search_active (search_active)
  );

  // Deskew and correction
  bacq_deskew u_deskew (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .in_data    (read_data),
    .in_valid   (read_valid),
    .in_swap    (read_swap),
    .in_open    (read_open),
    .skew       (active_skew),
    .out_data   (deskew_data),
    .out_valid  (deskew_valid),
    .out_swap   (deskew_swap),
    .out_open   (deskew_open),
    .stage_swap (deskew_stage_swap)
  );

  bacq_correct u_correct (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_data   (deskew_data),
    .in_valid  (deskew_valid),
    .in_swap   (deskew_swap),
    .in_open   (deskew_open),
    .dc        (active_dc),
    .gain      (active_gain),
    .dc_load   (deskew_stage_swap),
    .out_data  (corrected_data),
    .out_valid (corrected_valid),
    .out_swap  (corrected_swap),
    .out_open  (corrected_open)
  );

  // Drive the sample stream from its own registers
  // Invalid words leave as zeros, whatever dc the correction applied.
  always_ff @(posedge core_clk) begin
    sample_data <= corrected_valid ? corrected_data : '0;
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_swap <= 1'b0;
    end else begin
      sample_valid <= corrected_valid;
      sample_swap <= corrected_swap;
    end
  end

  // Copy the raw words for the anchor, the probe and the window
  // A copy of its own keeps their loads off the deskew output, so each of
  // them sees word c one cycle after it leaves the deskew unit.
  always_ff @(posedge core_clk)
    raw_data <= deskew_data;

  always_ff @(posedge core_clk)
    phase_start <= window_start;

  // Estimator
  always_comb begin
    for (int k = 0; k < SAMPLES; k++)
      signs[k] = corrected_data[8*k + 7];
  end

  bacq_correlator u_correlator (
    .clk          (search_clk),
    .detect_clk   (detect_clk),
    .clear        (clear),
    .signs        (signs),
    .in_valid     (corrected_valid),
    .templates    (templates),
    .terms        (terms),
    .terms_valid  (terms_valid),
    .recent_signs (recent_signs)
  );

  bacq_anchor u_anchor (
    .clk        (core_clk),
    .search_clk (search_clk),
    .in_data    (raw_data),
    .reversed   (reversed)
  );

  bacq_phase u_phase (
    .clk           (core_clk),
    .phase_clk     (phase_clk),
    .rst_n         (rst_n),
    .search_active (search_active),
    .cancel        (window_start),
    .start         (phase_start),
    .in_data       (raw_data),
    .templates     (templates),
    .weights       (weights),
    .weight_scale  (weight_scale),
    .window        (window),
    .phase_enable  (phase_enable),
    .done          (phase_done),
    .accepted      (phase_accepted),
    .rotation      (phase_rotation)
  );

  bacq_peak u_peak (
    .clk              (core_clk),
    .detect_clk       (detect_clk),
    .rst_n            (rst_n),
    .search_active    (search_active),
    .search_open_mark (corrected_open),
    .word_index       (word_index),
    .terms            (terms),
    .terms_valid      (terms_valid),
    .recent_signs     (recent_signs),
    .templates        (templates),
    .threshold        (threshold),
    .reversed         (reversed),
    .phase_done       (phase_done),
    .phase_accepted   (phase_accepted),
    .phase_rotation   (phase_rotation),
    .search_enable    (search_enable),
    .detect_enable    (detect_enable),
    .clear            (clear),
    .window_start     (window_start),
    .restart          (restart),
    .report           (report),
    .rev_valid        (rev_valid),
    .rev_pos          (rev_pos)
  );

  bacq_accumulate u_accumulate (
    .clk           (core_clk),
    .window_clk    (window_clk),
    .rst_n         (rst_n),
    .search_active (search_active),
    .start         (phase_start),
    .abort         (restart),
    .report        (report),
    .rotation      (phase_rotation),
    .in_data       (raw_data),
    .templates     (templates),
    .window        (window),
    .window_enable (window_enable),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data)
  );

endmodule
