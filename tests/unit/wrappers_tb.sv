// Wrapper unit bench

module wrappers_tb;

  logic clk = 1'b0;
  logic slow_clk = 1'b0;
  logic enable;
  logic test_enable;
  logic gated_clk;
  logic select;
  logic clk_out;
  logic rst_n;
  logic [3:0] sync_d;
  logic [3:0] sync_q;
  logic rst_n_in;
  logic rst_n_out;
  int errors = 0;
  int gated_edges = 0;

  always #5 clk = ~clk;
  always #13 slow_clk = ~slow_clk;

  bacq_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  bacq_clock_mux u_mux (
    .clk0    (slow_clk),
    .clk1    (clk),
    .select  (select),
    .clk_out (clk_out)
  );

  bacq_sync #(.WIDTH(4)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  bacq_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out)
  );

  always @(posedge gated_clk)
    gated_edges++;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("wrappers: %s", what);
    end
  endtask

  initial begin
    enable = 1'b0;
    test_enable = 1'b0;
    select = 1'b0;
    rst_n = 1'b0;
    sync_d = 4'h0;
    rst_n_in = 1'b0;

    // Check the clock gate
    $display("wrappers: clock gate");
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "gate closed but clock passed");
    enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, "gate open but edges lost");
    enable = 1'b0;
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    check(gated_edges == 7, "test enable does not open the gate");
    test_enable = 1'b0;

    // Check the clock mux
    $display("wrappers: clock mux");
    for (int i = 0; i < 20; i++) begin
      #1;
      check(clk_out === slow_clk, "select 0 must give clk0");
    end
    select = 1'b1;
    for (int i = 0; i < 20; i++) begin
      #1;
      check(clk_out === clk, "select 1 must give clk1");
    end

    // Check the synchronizer latency and reset
    $display("wrappers: synchronizer");
    @(negedge clk);
    rst_n = 1'b1;
    sync_d = 4'hA;
    @(negedge clk);
    check(sync_q == 4'h0, "synchronizer passed data after one edge");
    @(negedge clk);
    check(sync_q == 4'hA, "synchronizer needs exactly two edges");
    rst_n = 1'b0;
    @(negedge clk);
    check(sync_q == 4'h0, "synchronizer reset is not synchronous");

    // Check the reset synchronizer
    $display("wrappers: reset synchronizer");
    @(negedge clk);
    rst_n_in = 1'b1;
    @(negedge clk);
    check(rst_n_out == 1'b0, "reset released after one edge");
    @(negedge clk);
    check(rst_n_out == 1'b1, "reset not released after two edges");
    #2;
    rst_n_in = 1'b0;
    #1;
    check(rst_n_out == 1'b0, "reset assertion is not asynchronous");

    if (errors == 0)
      $display("wrappers: 1 passed, 0 failed");
    else
      $display("wrappers: 0 passed, 1 failed");
    $finish;
  end

endmodule
