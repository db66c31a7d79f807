// Four-state reset bench of the top

`timescale 1ps/1ps

module four_state_tb;
  import bacq_pkg::*;

  localparam int CORE_PERIOD = 711;
  localparam int HCLK_PERIOD = 2000;
  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 600;

  logic                           core_clk = 1'b0;
  logic                           core_rst_n = 1'b0;
  logic                           lane_clk0 = 1'b0;
  logic                           lane_clk1 = 1'b0;
  logic                           lane_clk2 = 1'b0;
  logic                           lane_clk3 = 1'b0;
  logic                           lane_rst_n0 = 1'b0;
  logic                           lane_rst_n1 = 1'b0;
  logic                           lane_rst_n2 = 1'b0;
  logic                           lane_rst_n3 = 1'b0;
  logic [WORD_BITS-1:0]           adc_data0 = '0;
  logic [WORD_BITS-1:0]           adc_data1 = '0;
  logic [WORD_BITS-1:0]           adc_data2 = '0;
  logic [WORD_BITS-1:0]           adc_data3 = '0;
  logic [LANES*WORD_BITS-1:0]     eq_sample_data;
  logic                           eq_sample_valid;
  logic                           eq_sample_burst;
  logic [TAP_BEAT_BITS-1:0]       eq_tap_out_data;
  logic [ONU_BITS-1:0]            eq_tap_out_onu;
  logic                           eq_tap_out_valid;
  logic                           eq_tap_out_ready = 1'b1;
  logic [TAP_BEAT_BITS-1:0]       eq_tap_in_data = '0;
  logic [ONU_BITS-1:0]            eq_tap_in_onu = '0;
  logic                           eq_tap_in_valid = 1'b0;
  logic                           eq_tap_in_ready;
  logic [GRANT_BITS-1:0]          mac_grant_data = '0;
  logic                           mac_grant_valid = 1'b0;
  logic                           mac_grant_ready;
  logic                           hclk = 1'b0;
  logic                           hresetn = 1'b0;
  logic                           ahb_hsel = 1'b0;
  logic [15:0]                    ahb_haddr = '0;
  logic [1:0]                     ahb_htrans = '0;
  logic                           ahb_hwrite = 1'b0;
  logic [2:0]                     ahb_hsize = 3'd2;
  logic [2:0]                     ahb_hburst = '0;
  logic [3:0]                     ahb_hprot = '0;
  logic [31:0]                    ahb_hwdata = '0;
  logic                           ahb_hready = 1'b1;
  logic [31:0]                    ahb_hrdata;
  logic                           ahb_hreadyout;
  logic                           ahb_hresp;
  logic                           scan_en = 1'b0;
  logic                           scan_mode = 1'b0;
  logic [SCAN_PORTS-1:0]          scan_in = '0;
  logic [SCAN_PORTS-1:0]          scan_out;

  bacq_top dut (.*);

  // Run each clock, the lane clocks at phases of their own
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;
  initial begin
    #97  forever #(CORE_PERIOD / 2) lane_clk0 = ~lane_clk0;
  end
  initial begin
    #211 forever #(CORE_PERIOD / 2) lane_clk1 = ~lane_clk1;
  end
  initial begin
    #305 forever #(CORE_PERIOD / 2) lane_clk2 = ~lane_clk2;
  end
  initial begin
    #452 forever #(CORE_PERIOD / 2) lane_clk3 = ~lane_clk3;
  end

  // Watch the control outputs
  // A reset has acted once it has been held for RESET_CYCLES edges of the
  // slowest clock, so the outputs are judged from then on.
  bit    watching;
  int    unknown_core;
  int    unknown_bus;
  string first_unknown;

  always @(negedge core_clk) begin
    if (watching) begin
      if ($isunknown({eq_sample_valid, eq_sample_burst, eq_tap_out_valid, eq_tap_in_ready, mac_grant_ready, scan_out})) begin
        if (unknown_core == 0)
          first_unknown = $sformatf("at %0t ps: eq_sample_valid %b eq_sample_burst %b eq_tap_out_valid %b eq_tap_in_ready %b mac_grant_ready %b scan_out %b",
                                    $time, eq_sample_valid, eq_sample_burst, eq_tap_out_valid, eq_tap_in_ready, mac_grant_ready, scan_out);
        unknown_core++;
      end
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        if (unknown_bus == 0)
          $display("four_state: at %0t ps: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
        unknown_bus++;
      end
    end
  end

  initial begin
    string skipped;
    if (!$value$plusargs("skip_reset=%s", skipped)) skipped = "";
    $display("four_state: resets low for %0d hclk cycles%s", RESET_CYCLES,
             skipped == "" ? "" : {", ", skipped, " left high"});

    // Hold every reset, or leave the one named by +skip_reset high
    if (skipped == "hresetn") hresetn = 1'b1;
    if (skipped == "core_rst_n") core_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge hclk);
    watching = 1'b1;
    $display("four_state: watching the control outputs from %0t ps", $time);
    repeat (4) @(posedge hclk);

    // Release the resets and run past the store's clearing
    core_rst_n = 1'b1;
    {lane_rst_n0, lane_rst_n1, lane_rst_n2, lane_rst_n3} = '1;
    hresetn = 1'b1;
    $display("four_state: resets released at %0t ps", $time);
    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("four_state: core_clk outputs unknown on %0d edges, AHB outputs on %0d edges", unknown_core, unknown_bus);
    if (unknown_core > 0) $display("four_state: first unknown %s", first_unknown);
    $display("four_state: mac_grant_ready %b eq_sample_valid %b eq_tap_in_ready %b ahb_hreadyout %b at the end",
             mac_grant_ready, eq_sample_valid, eq_tap_in_ready, ahb_hreadyout);
    if (unknown_core > 0 || unknown_bus > 0) begin
      $display("four_state: 0 passed, 1 failed");
      $fatal(1, "four_state: a control output is unknown after the resets have acted");
    end
    $display("four_state: 1 passed, 0 failed");
    $finish;
  end

endmodule
