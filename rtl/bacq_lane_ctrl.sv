// Lane control

module bacq_lane_ctrl
  import bacq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 config_clk,
  input  logic                                 shadow_clk,

  // Partition inputs
  input  logic                                 cfg_valid,
  input  logic [CFG_BEAT-1:0]                  cfg_data,
  input  logic                                 coef_valid,
  input  logic [DC_BITS-1:0]                   coef_dc,
  input  logic [GAIN_BITS-1:0]                 coef_gain,
  input  logic [SKEW_BITS-1:0]                 coef_skew,
  input  logic                                 coef_swap,
  input  logic                                 search_open,

  // Clock gate enables
  output logic                                 config_enable,
  output logic                                 shadow_enable,

  // Static configuration
  output logic [TEMPLATES*CORRELATOR_TAPS-1:0] templates,
  output logic [THRESHOLD_BITS-1:0]            threshold,
  output logic [WINDOW_BITS-1:0]               window,
  output logic [WEIGHTS*WEIGHT_BITS-1:0]       weights,
  output logic [SCALE_BITS-1:0]                weight_scale,

  // Active coefficients and the swap mark of the word being read
  output logic [DC_BITS-1:0]                   active_dc,
  output logic [GAIN_BITS-1:0]                 active_gain,
  output logic [SKEW_BITS-1:0]                 active_skew,
  output logic                                 read_swap,
  output logic                                 read_open,
  output logic                                 search_active
);

  localparam int CHAIN_BITS = CFG_BEATS * CFG_BEAT;
  localparam int TEMPLATE_BITS = TEMPLATES * CORRELATOR_TAPS;
  localparam logic [CHAIN_BITS-1:0] CHAIN_RESET = CHAIN_BITS'({{THRESHOLD_BITS{1'b1}}, {TEMPLATE_BITS{1'b0}}});

  logic                 cfg_valid_q;
  logic [CFG_BEAT-1:0]  cfg_data_q;
  logic                 coef_valid_q;
  logic [DC_BITS-1:0]   coef_dc_q;
  logic [GAIN_BITS-1:0] coef_gain_q;
  logic [SKEW_BITS-1:0] coef_skew_q;
  logic                 coef_swap_q;
  logic                 search_previous;
  logic [CHAIN_BITS-1:0] chain;
  logic [DC_BITS-1:0]   shadow_dc;
  logic [GAIN_BITS-1:0] shadow_gain;
  logic [SKEW_BITS-1:0] shadow_skew;

  // Register the partition inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      coef_valid_q <= 1'b0;
      coef_swap_q <= 1'b0;
      search_active <= 1'b0;
      search_previous <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      coef_valid_q <= coef_valid;
      coef_swap_q <= coef_swap;
      search_active <= search_open;
      search_previous <= search_active;
    end
  end

  always_ff @(posedge clk) begin
    cfg_data_q <= cfg_data;
    coef_dc_q <= coef_dc;
    coef_gain_q <= coef_gain;
    coef_skew_q <= coef_skew;
  end

  // Shift the configuration chain
  // The gated registers also open during reset so that it reaches them.
  assign config_enable = cfg_valid_q || !rst_n;

  always_ff @(posedge config_clk) begin
    if (!rst_n)
      chain <= CHAIN_RESET;
    else
      chain <= {cfg_data_q, chain[CHAIN_BITS-1:CFG_BEAT]};
  end

  assign templates = chain[TEMPLATE_BITS-1:0];
  assign threshold = chain[TEMPLATE_BITS +: THRESHOLD_BITS];
  assign window = chain[TEMPLATE_BITS + THRESHOLD_BITS +: WINDOW_BITS];
  assign weights = chain[TEMPLATE_BITS + THRESHOLD_BITS + WINDOW_BITS +: WEIGHTS * WEIGHT_BITS];
  assign weight_scale = chain[TEMPLATE_BITS + THRESHOLD_BITS + WINDOW_BITS + WEIGHTS * WEIGHT_BITS +: SCALE_BITS];

  // Load the shadow coefficients
  assign shadow_enable = coef_valid_q || !rst_n;

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow_dc <= DEFAULT_DC;
      shadow_gain <= DEFAULT_GAIN;
      shadow_skew <= DEFAULT_SKEW;
    end else begin
      shadow_dc <= coef_dc_q;
      shadow_gain <= coef_gain_q;
      shadow_skew <= coef_skew_q;
    end
  end

  // Copy shadow to active for the word read in the next cycle
  // A load in the same cycle goes straight through. The correction takes its
  // own copies of dc and gain as the marked word reaches it, so two swaps
  // must be at least 4 cycles apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_dc <= DEFAULT_DC;
      active_gain <= DEFAULT_GAIN;
      active_skew <= DEFAULT_SKEW;
    end else if (coef_swap_q) begin
      active_dc <= coef_valid_q ? coef_dc_q : shadow_dc;
      active_gain <= coef_valid_q ? coef_gain_q : shadow_gain;
      active_skew <= coef_valid_q ? coef_skew_q : shadow_skew;
    end
  end

  // Mark the word read in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_swap <= 1'b0;
      read_open <= 1'b0;
    end else begin
      read_swap <= coef_swap_q;
      read_open <= search_active && !search_previous;
    end
  end

endmodule
