// Quadrature corrector unit bench

module quadrature_tb;
  import bacq_pkg::*;

  localparam int WORDS = 400;

  logic                 core_clk = 1'b0;
  logic                 rst_n;
  logic                 coef_valid;
  logic [QUAD_BITS-1:0] coef_quad;
  logic [WORD_BITS-1:0] in_i;
  logic [WORD_BITS-1:0] in_q;
  logic                 swap_ahead;
  logic [WORD_BITS-1:0] word_i;
  logic [WORD_BITS-1:0] word_q;
  logic [WORD_BITS-1:0] delay_i;
  logic [WORD_BITS-1:0] delay_q;
  logic                 in_swap;
  logic [WORD_BITS-1:0] out_i;
  logic [WORD_BITS-1:0] out_q;

  logic [WORD_BITS-1:0] sent_i [WORDS];
  logic [WORD_BITS-1:0] sent_q [WORDS];
  logic [QUAD_BITS-1:0] sent_quad [WORDS];
  int                   sent_cycle [WORDS];
  int                   first_cycle = -1;

  int errors = 0;
  int checked = 0;
  int cycle = 0;

  always #5 core_clk = ~core_clk;

  bacq_quadrature dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .coef_valid (coef_valid),
    .coef_quad  (coef_quad),
    .in_i       (in_i),
    .in_q       (in_q),
    .swap_ahead (swap_ahead),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  function automatic logic [7:0] reference(input logic [7:0] sample_i, input logic [7:0] sample_q,
                                           input logic [QUAD_BITS-1:0] quad);
    int value;
    value = 512 * int'($signed(sample_q)) - int'($signed(quad)) * int'($signed(sample_i)) + 256;
    // Floor division by 512 for negative values as well
    value = (value >= 0) ? value / 512 : -((-value + 511) / 512);
    if (value > 127) begin
      value = 127;
    end
    if (value < -128) begin
      value = -128;
    end
    return 8'(value);
  endfunction

  // Corner samples first, then random words
  function automatic logic [7:0] pick_sample(input int word, input int k);
    logic [7:0] corners [6];
    corners = '{8'h80, 8'h7F, 8'h00, 8'hFF, 8'h01, 8'h81};
    if (word < 36) begin
      return corners[(word + k) % 6];
    end
    return 8'($urandom);
  endfunction

  initial begin
    logic [QUAD_BITS-1:0] shadow;
    logic [QUAD_BITS-1:0] active;
    logic [QUAD_BITS-1:0] corner_quads [6];
    corner_quads = '{10'h200, 10'h1FF, 10'h000, 10'h3FF, 10'h001, 10'h155};

    rst_n      = 1'b0;
    coef_valid = 1'b0;
    coef_quad  = '0;
    word_i     = '0;
    word_q     = '0;
    in_swap    = 1'b0;
    shadow     = '0;
    active     = '0;
    repeat (3) @(posedge core_clk);
    rst_n <= 1'b1;

    $display("streaming %0d words with shadow loads and swaps", WORDS);
    for (int w = 0; w < WORDS; w++) begin
      logic load;
      logic swap;
      logic [QUAD_BITS-1:0] next_quad;
      @(posedge core_clk);
      load      = (w % 6 == 1) || (w % 12 == 9) || ($urandom_range(0, 9) == 0);
      swap      = (w % 6 == 3) || (w % 12 == 9) || ($urandom_range(0, 9) == 0);
      next_quad = (w < 36) ? corner_quads[(w / 6) % 6] : QUAD_BITS'($urandom);
      // The word that comes with the swap already uses the shadow value, or
      // the value loaded in the same cycle
      if (swap) begin
        active = load ? next_quad : shadow;
      end
      for (int k = 0; k < SAMPLES; k++) begin
        sent_i[w][8*k +: 8] = pick_sample(w, k);
        sent_q[w][8*k +: 8] = pick_sample(w + 3, k + 1);
      end
      word_i <= sent_i[w];
      word_q <= sent_q[w];
      sent_quad[w]  = active;
      sent_cycle[w] = cycle;
      if (w == 0) begin
        first_cycle = cycle;
      end
      in_swap    <= swap;
      coef_valid <= load;
      coef_quad  <= next_quad;
      if (load) begin
        shadow = next_quad;
      end
    end
    @(posedge core_clk);
    in_swap    <= 1'b0;
    coef_valid <= 1'b0;
    repeat (6) @(posedge core_clk);

    $display("%0d words checked", checked);
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors != 0 || checked != WORDS) begin
      $fatal(1, "quadrature bench failed");
    end
    $finish;
  end

  // Send the load two cycles and the swap mark one cycle ahead of their word
  always @(posedge core_clk) begin
    delay_i    <= word_i;
    delay_q    <= word_q;
    in_i       <= delay_i;
    in_q       <= delay_q;
    swap_ahead <= in_swap;
  end

  // Each word is driven after edge d + 2, so two stages put it on the
  // outputs after edge d + 4, where the check at edge d + 5 reads it
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (first_cycle >= 0 && cycle >= first_cycle + 5 && cycle - first_cycle - 5 < WORDS) begin
      int w;
      logic [WORD_BITS-1:0] expect_q;
      w = cycle - first_cycle - 5;
      if (sent_cycle[w] + 5 != cycle) begin
        $fatal(1, "bench lost its alignment");
      end
      for (int k = 0; k < SAMPLES; k++) begin
        expect_q[8*k +: 8] = reference(sent_i[w][8*k +: 8], sent_q[w][8*k +: 8], sent_quad[w]);
      end
      checked++;
      if (out_i !== sent_i[w] || out_q !== expect_q) begin
        errors++;
        $error("word %0d quad %h: out_q %h expected %h", w, sent_quad[w], out_q, expect_q);
      end
    end
  end

endmodule
