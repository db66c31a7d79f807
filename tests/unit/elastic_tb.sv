// Elastic buffer unit bench

`timescale 1ns / 1ps

module elastic_tb;

  import bacq_pkg::*;

  logic                 lane_clk = 1'b0;
  logic                 core_clk = 1'b0;
  logic                 lane_rst_n = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic [WORD_BITS-1:0] write_data = '0;
  logic [WORD_BITS-1:0] read_data;
  logic                 read_valid;
  logic                 slip_event;

  realtime lane_half = 5.0;
  realtime core_half = 5.0;

  int written = 0;
  int previous = -1;
  int valid_words = 0;
  int repeats = 0;
  int skips = 0;
  int errors = 0;
  int checks = 0;

  always #(lane_half) lane_clk = ~lane_clk;

  initial begin
    #2.7;
    forever #(core_half) core_clk = ~core_clk;
  end

  bacq_elastic dut (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .write_data (write_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .read_data  (read_data),
    .read_valid (read_valid),
    .slip_event (slip_event)
  );

  task automatic fail(input string what);
    errors++;
    $error("elastic_tb: %s", what);
  endtask

  // Write numbered words, each number repeated across the word
  always @(posedge lane_clk) begin
    write_data <= {8{32'(written)}};
    written++;
  end

  // Check order, repeats and skips on the read side
  always @(posedge core_clk) begin
    int number;
    #0.1;
    number = int'(read_data[31:0]);
    if (!read_valid) begin
      if (read_data !== '0)
        fail("invalid word is not zero");
      if (slip_event)
        fail("slip while not centred");
      previous = -1;
    end else begin
      checks++;
      if (read_data !== {8{read_data[31:0]}})
        fail("word torn across the crossing");
      else if (number >= written)
        fail($sformatf("word %0d read before it was written", number));
      else if (previous >= 0) begin
        if (number == previous + 1 && !slip_event) begin
        end else if (number == previous && slip_event) begin
          repeats++;
        end else if (number == previous + 2 && slip_event) begin
          skips++;
        end else begin
          fail($sformatf("word %0d after %0d with slip %b", number, previous, slip_event));
        end
      end
      previous = number;
      valid_words++;
    end
  end

  task automatic run(input string name, input int cycles, input int least_repeats, input int least_skips);
    int repeats_before;
    int skips_before;
    int valid_before;
    repeats_before = repeats;
    skips_before = skips;
    valid_before = valid_words;
    repeat (cycles) @(posedge core_clk);
    $display("elastic_tb: %s: %0d valid words, %0d repeats, %0d skips", name, valid_words - valid_before, repeats - repeats_before, skips - skips_before);
    checks++;
    if (valid_words - valid_before < cycles - 20)
      fail($sformatf("%s: too few valid words", name));
    if (repeats - repeats_before < least_repeats || skips - skips_before < least_skips)
      fail($sformatf("%s: expected at least %0d repeats and %0d skips", name, least_repeats, least_skips));
    if (least_repeats == 0 && repeats - repeats_before != 0)
      fail($sformatf("%s: repeats at equal rates", name));
    if (least_skips == 0 && skips - skips_before != 0)
      fail($sformatf("%s: skips at equal rates", name));
  endtask

  initial begin
    $display("elastic_tb: reset");
    repeat (20) @(posedge core_clk);
    lane_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);

    run("equal rates", 400, 0, 0);

    lane_half = 5.05;
    run("slow lane clock", 800, 2, 0);

    lane_half = 4.95;
    run("fast lane clock", 800, 0, 2);

    lane_half = 5.0;
    repeat (20) @(posedge core_clk);
    run("equal rates again", 200, 0, 0);

    $display("elastic_tb: lane reset alone");
    @(posedge lane_clk);
    lane_rst_n <= 1'b0;
    repeat (16) @(posedge lane_clk);
    checks++;
    if (read_valid)
      fail("output still valid during the lane reset");
    lane_rst_n <= 1'b1;
    repeat (12) @(posedge core_clk);
    checks++;
    if (!read_valid)
      fail("no re-centring after the lane reset");
    run("after lane reset", 200, 0, 0);

    $display("elastic_tb: core reset alone");
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (16) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (8) @(posedge core_clk);
    checks++;
    if (!read_valid)
      fail("no re-centring after the core reset");
    run("after core reset", 200, 0, 0);

    if (errors == 0)
      $display("elastic_tb: %0d passed, 0 failed", checks);
    else
      $display("elastic_tb: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
