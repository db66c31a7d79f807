// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_dut.svh"

  localparam real PERIOD = 10.0;

  bit   pattern  [CHAINS][TOTAL];
  logic observed [CHAINS][TOTAL];
  int   passed;
  int   failed;

  // Shift clock
  initial core_clk = 1'b0;
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    hold_inputs();
    scan_in = '0;
    foreach (pattern[k, c]) pattern[k][c] = 1'($urandom);
    $display("scan_shift: %0d chains, %0d shifts each", CHAINS, TOTAL);

    // Drive a quarter period after each rising edge, read just before the next
    @(posedge core_clk);
    for (int c = 0; c < TOTAL; c++) begin
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) scan_in[CHAIN_SCAN_IN[k]] = pattern[k][c];
      #(PERIOD * 0.65);
      for (int k = 0; k < CHAINS; k++) observed[k][c] = scan_out[CHAIN_INDEX[k]];
      @(posedge core_clk);
    end

    // Compare each chain with its input, delayed and maybe inverted
    for (int k = 0; k < CHAINS; k++) begin
      int errors;
      int checked;
      errors = 0;
      checked = 0;
      for (int c = CHAIN_LATENCY[k]; c < TOTAL; c++) begin
        logic expected = pattern[k][c - CHAIN_LATENCY[k]] ^ 1'(CHAIN_INVERT[k]);
        checked++;
        if (observed[k][c] !== expected) begin
          if (errors < 3)
            $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b", CHAIN_INDEX[k], c, observed[k][c], expected);
          errors++;
        end
      end
      if (errors == 0 && checked > 0) begin
        passed++;
        $display("scan_shift: chain %0d pass, %0d bits after %0d shifts", CHAIN_INDEX[k], checked, CHAIN_LATENCY[k]);
      end else begin
        failed++;
        $display("scan_shift: chain %0d FAIL, %0d of %0d bits wrong", CHAIN_INDEX[k], errors, checked);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "scan_shift: %0d chains failed", failed);
    $finish;
  end

endmodule
