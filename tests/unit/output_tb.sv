// Output staging unit bench

module output_tb;
  import bacq_pkg::*;

  localparam int WORDS = 64;

  logic                       core_clk = 1'b0;
  logic                       rst_n;
  logic [LANES*WORD_BITS-1:0] in_data;
  logic                       in_valid;
  logic                       in_burst;
  logic [LANES*WORD_BITS-1:0] eq_sample_data;
  logic                       eq_sample_valid;
  logic                       eq_sample_burst;

  logic [LANES*WORD_BITS+1:0] sent [WORDS];
  logic [LANES*WORD_BITS+1:0] expected [WORDS];
  int errors = 0;
  int checked = 0;

  always #5 core_clk = ~core_clk;

  bacq_output dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_burst        (in_burst),
    .eq_sample_data  (eq_sample_data),
    .eq_sample_valid (eq_sample_valid),
    .eq_sample_burst (eq_sample_burst)
  );

  initial begin
    rst_n    = 1'b0;
    in_data  = '0;
    in_valid = 1'b1;
    in_burst = 1'b1;

    // Qualifiers stay low through reset even with the inputs high
    repeat (4) @(posedge core_clk);
    #1;
    if (eq_sample_valid !== 1'b0 || eq_sample_burst !== 1'b0) begin
      errors++;
      $error("valid or burst high during reset");
    end

    $display("streaming %0d words", WORDS);
    @(negedge core_clk);
    rst_n = 1'b1;
    for (int w = 0; w < WORDS + 2; w++) begin
      if (w < WORDS) begin
        for (int k = 0; k < LANES * WORD_BITS / 32; k++) begin
          sent[w][32*k +: 32] = $urandom;
        end
        sent[w][LANES*WORD_BITS +: 2] = 2'($urandom);

        // Expect a zero word while the stream is invalid
        if (!sent[w][LANES*WORD_BITS]) expected[w] = {sent[w][LANES*WORD_BITS +: 2], {LANES*WORD_BITS{1'b0}}};
        else expected[w] = sent[w];
        in_data  = sent[w][LANES*WORD_BITS-1:0];
        in_valid = sent[w][LANES*WORD_BITS];
        in_burst = sent[w][LANES*WORD_BITS+1];
      end
      @(posedge core_clk);
      #1;
      // Word w - 1 entered one edge earlier, so it is out after this edge
      if (w >= 1 && w - 1 < WORDS) begin
        checked++;
        if ({eq_sample_burst, eq_sample_valid, eq_sample_data} !== expected[w - 1]) begin
          errors++;
          $error("word %0d does not leave after two stages", w - 1);
        end
      end
      @(negedge core_clk);
    end

    $display("%0d words checked", checked);
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors != 0 || checked != WORDS) begin
      $fatal(1, "output bench failed");
    end
    $finish;
  end

endmodule
