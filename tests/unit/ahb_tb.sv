// AHB slave unit bench

module ahb_tb;
  import bacq_pkg::*;

  localparam int HCLK_HALF = 1000;
  localparam int CORE_HALF = 356;

  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn;
  logic core_rst_n;

  logic                   ahb_hsel;
  logic [15:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;

  logic                   cmd_req;
  logic [1:0]             cmd_kind;
  logic [ONU_BITS-1:0]    cmd_onu;
  logic [3:0]             cmd_sram;
  logic [SRAM_WIDTH-1:0]  cmd_wdata;
  logic                   cmd_done;
  logic [SRAM_WIDTH-1:0]  cmd_rdata;
  logic                   cfg_load;
  logic                   cfg_grant_enable;
  logic [THRESHOLD_BITS-1:0] cfg_threshold;
  logic [WINDOW_BITS-1:0] cfg_window;
  logic [TARGET_BITS-1:0] cfg_target;
  logic [15:0]            cfg_tap_wait;
  logic [TEMPLATES*CORRELATOR_TAPS-1:0] cfg_templates;
  logic [25*MINV_BITS-1:0] cfg_minv;
  logic                   store_busy;
  logic [LANES-1:0]       slip_event;
  logic                   missed_event;
  logic                   dropped_event;
  logic                   lost_event;

  // Core model state
  logic [SRAM_WIDTH-1:0]  rows [SRAMS][ONUS];
  int                     core_countdown;
  logic                   core_serving;
  int                     commands_done;
  int                     commits_done;
  int                     hold_cycles = 6;

  int errors = 0;
  int checks = 0;

  always #(HCLK_HALF) hclk = ~hclk;
  always #(CORE_HALF) core_clk = ~core_clk;

  bacq_ahb dut (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (3'd0),
    .ahb_hprot        (4'd3),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .cmd_req          (cmd_req),
    .cmd_kind         (cmd_kind),
    .cmd_onu          (cmd_onu),
    .cmd_sram         (cmd_sram),
    .cmd_wdata        (cmd_wdata),
    .cmd_done         (cmd_done),
    .cmd_rdata        (cmd_rdata),
    .cfg_load         (cfg_load),
    .cfg_grant_enable (cfg_grant_enable),
    .cfg_threshold    (cfg_threshold),
    .cfg_window       (cfg_window),
    .cfg_target       (cfg_target),
    .cfg_tap_wait     (cfg_tap_wait),
    .cfg_templates    (cfg_templates),
    .cfg_minv         (cfg_minv),
    .store_busy       (store_busy),
    .slip_event       (slip_event),
    .missed_event     (missed_event),
    .dropped_event    (dropped_event),
    .lost_event       (lost_event)
  );

  // Serve commands like burst control and the store would
  always @(posedge core_clk) begin
    cmd_done <= 1'b0;
    cfg_load <= 1'b0;
    if (!core_rst_n) begin
      core_serving   <= 1'b0;
      core_countdown <= 0;
    end else if (cmd_req && !core_serving && !cmd_done) begin
      core_serving   <= 1'b1;
      core_countdown <= hold_cycles;
    end else if (core_serving) begin
      core_countdown <= core_countdown - 1;
      if (core_countdown == 2 && cmd_kind == 2'd0) begin
        cfg_load <= 1'b1;
      end
      if (core_countdown == 0) begin
        cmd_done      <= 1'b1;
        core_serving  <= 1'b0;
        commands_done <= commands_done + 1;
        if (cmd_kind == 2'd0) begin
          commits_done <= commits_done + 1;
        end
        if (cmd_kind == 2'd1) begin
          cmd_rdata <= rows[cmd_sram][cmd_onu];
        end else begin
          cmd_rdata <= {4{$urandom}};
        end
        if (cmd_kind == 2'd2) begin
          rows[cmd_sram][cmd_onu] <= cmd_wdata;
        end
      end
    end
  end

  // Handshake rules
  always @(posedge core_clk) begin
    if (cmd_done && !cmd_req) begin
      $error("cmd_done without a command");
      errors++;
    end
  end

  logic last_request = 1'b0;
  logic last_launch = 1'b0;
  logic last_open = 1'b0;
  logic last_ack = 1'b0;
  logic last_done = 1'b0;
  logic last_core_open = 1'b0;

  // The request moves only with a launch, the acknowledge only with
  // cmd_done, unless a core reset clears them
  always @(posedge hclk) begin
    last_request <= dut.command_toggle_h;
    last_launch  <= dut.command_launch;
    last_open    <= dut.core_alive_h;
    if (last_open && dut.core_alive_h && last_request !== dut.command_toggle_h && !last_launch) begin
      $error("request toggle moved without a launch");
      errors++;
    end
  end

  always @(posedge core_clk) begin
    last_ack       <= dut.command_ack_c;
    last_done      <= cmd_done;
    last_core_open <= dut.core_rst_n;
    if (last_core_open && dut.core_rst_n && last_ack !== dut.command_ack_c && !last_done) begin
      $error("acknowledge toggle moved without cmd_done");
      errors++;
    end
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $error("check failed: %s", what);
    end
  endtask

  // One transfer, address phase then data phase
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, output logic [31:0] rdata, output bit error,
                        output int waits);
    bit error_first;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hsel    = 1'b0;
    ahb_htrans  = 2'b00;
    ahb_hwdata  = wdata;
    waits       = 0;
    error_first = 1'b0;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        error_first = 1'b1;
      end
      waits++;
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error && !error_first) begin
      $error("ERROR response without its first cycle at %h", address);
      errors++;
    end
    if (!error && error_first) begin
      $error("ERROR first cycle ended in OKAY at %h", address);
      errors++;
    end
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    access(1'b1, address, data, 3'd2, unused, error, waits);
    check(!error, $sformatf("write %h ends OKAY", address));
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] data);
    bit error;
    int waits;
    access(1'b0, address, 32'd0, 3'd2, data, error, waits);
    check(!error, $sformatf("read %h ends OKAY", address));
    check(waits == 0, $sformatf("read %h has no wait state", address));
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_word(address, data);
    check(data === value, $sformatf("read %h gives %h, expected %h", address, data, value));
  endtask

  // Write then read the same register with no idle cycle between
  task automatic write_then_read(input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    ahb_hwdata = data;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    value      = ahb_hrdata;
  endtask

  // Issue a command and report its response
  task automatic command(input logic [15:0] address, input logic [31:0] data, output bit error,
                         output int waits);
    logic [31:0] unused;
    access(1'b1, address, data, 3'd2, unused, error, waits);
  endtask

  task automatic reset_core(input int cycles);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic pulse_events(input logic [3:0] slips, input int missed, input int dropped,
                              input int lost);
    int most;
    most = missed;
    if (dropped > most) begin
      most = dropped;
    end
    if (lost > most) begin
      most = lost;
    end
    for (int n = 0; n < most || n < 1; n++) begin
      @(posedge core_clk);
      slip_event    <= (n == 0) ? slips : '0;
      missed_event  <= n < missed;
      dropped_event <= n < dropped;
      lost_event    <= n < lost;
    end
    @(posedge core_clk);
    slip_event    <= '0;
    missed_event  <= 1'b0;
    dropped_event <= 1'b0;
    lost_event    <= 1'b0;
  endtask

  logic [31:0] value;
  logic [31:0] expected [76];
  logic [SRAM_WIDTH-1:0] row;
  bit error;
  int waits;
  int baseline;

  initial begin
    hresetn       = 1'b0;
    core_rst_n    = 1'b0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = '0;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = '0;
    cmd_done      = 1'b0;
    cmd_rdata     = '0;
    cfg_load      = 1'b0;
    store_busy    = 1'b0;
    slip_event    = '0;
    missed_event  = 1'b0;
    dropped_event = 1'b0;
    lost_event    = 1'b0;
    commands_done = 0;
    commits_done  = 0;
    for (int m = 0; m < SRAMS; m++) begin
      for (int n = 0; n < ONUS; n++) begin
        rows[m][n] = '0;
      end
    end
    repeat (16) @(posedge hclk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);

    $display("reset values");
    expect_word(16'h000, 32'h4241_0001);
    expect_word(16'h004, 32'd0);
    expect_word(16'h010, 32'd0);
    expect_word(16'h020, 32'h1FFF);
    expect_word(16'h024, 32'd0);
    expect_word(16'h028, 32'd64);
    expect_word(16'h02C, 32'd1024);
    expect_word(16'h0A0, 32'd0);
    check(cfg_threshold == 13'h1FFF && cfg_target == 7'd64 && cfg_tap_wait == 16'd1024
          && !cfg_grant_enable, "committed configuration resets to the register reset values");

    $display("register writes and reads");
    write_word(16'h004, 32'hFFFF_FFFF);
    expect_word(16'h004, 32'd1);
    write_word(16'h020, 32'hFFFF_1234);
    expect_word(16'h020, 32'h1234);
    write_word(16'h024, 32'hFFFF_FFFE);
    expect_word(16'h024, 32'd2);
    write_word(16'h028, 32'd100);
    expect_word(16'h028, 32'd100);
    write_word(16'h02C, 32'h0001_0ABC);
    expect_word(16'h02C, 32'h0ABC);
    for (int j = 0; j < TEMPLATES; j++) begin
      expected[2*j]     = $urandom;
      expected[2*j + 1] = $urandom;
      write_word(16'(16'h040 + 8*j), expected[2*j]);
      write_word(16'(16'h044 + 8*j), expected[2*j + 1]);
    end
    for (int k = 0; k < 25; k++) begin
      expected[8 + k] = $urandom;
      write_word(16'(16'h080 + 4*k), expected[8 + k]);
    end
    for (int j = 0; j < TEMPLATES; j++) begin
      expect_word(16'(16'h040 + 8*j), expected[2*j]);
      expect_word(16'(16'h044 + 8*j), expected[2*j + 1] & 32'h1FFF);
    end
    for (int k = 0; k < 25; k++) begin
      expect_word(16'(16'h080 + 4*k), expected[8 + k] & 32'h00FF_FFFF);
    end

    $display("read-only, write-only and unmapped addresses");
    write_word(16'h000, 32'h1234_5678);
    expect_word(16'h000, 32'h4241_0001);
    write_word(16'h010, 32'hFFFF);
    expect_word(16'h010, 32'd0);
    expect_word(16'h00C, 32'd0);
    expect_word(16'h100, 32'd0);
    write_word(16'h300, 32'hFFFF_FFFF);
    expect_word(16'h300, 32'd0);
    write_word(16'h01C, 32'hFFFF_FFFF);
    expect_word(16'h01C, 32'd0);
    write_word(16'h0E4, 32'hFFFF_FFFF);
    expect_word(16'h0E4, 32'd0);
    write_word(16'h11C, 32'hFFFF_FFFF);
    expect_word(16'h11C, 32'd0);

    $display("back-to-back write and read");
    write_then_read(16'h028, 32'd77, value);
    check(value == 32'd77, "read right behind a write sees the new TARGET");
    write_then_read(16'h0E0, 32'h00AB_CDEF, value);
    check(value == 32'h00AB_CDEF, "read right behind a write sees the new MINV entry");

    $display("transfer size other than a word");
    access(1'b0, 16'h000, 32'd0, 3'd1, value, error, waits);
    check(error, "halfword read ends with ERROR");
    access(1'b1, 16'h028, 32'd5, 3'd0, value, error, waits);
    check(error, "byte write ends with ERROR");
    expect_word(16'h028, 32'd77);

    $display("configuration commit");
    check(cfg_target == 7'd64, "configuration takes no effect baseline the commit");
    baseline = commits_done;
    command(16'h100, 32'd0, error, waits);
    check(!error, "commit ends OKAY");
    check(waits >= hold_cycles / 3, $sformatf("commit holds the transfer (%0d wait states)", waits));
    check(commits_done == baseline + 1, "commit reaches the core once");
    check(cfg_grant_enable && cfg_threshold == 13'h1234 && cfg_window == 2'd2 && cfg_target == 7'd77
          && cfg_tap_wait == 16'h0ABC, "committed control fields");
    for (int j = 0; j < TEMPLATES; j++) begin
      check(cfg_templates[45*j +: 45] == {expected[2*j + 1][12:0], expected[2*j]},
            $sformatf("committed template %0d", j));
    end
    for (int k = 0; k < 24; k++) begin
      check(cfg_minv[24*k +: 24] == expected[8 + k][23:0], $sformatf("committed MINV %0d", k));
    end
    check(cfg_minv[24*24 +: 24] == 24'hABCDEF, "committed MINV 24");

    $display("record write and read");
    write_word(16'h110, 32'd42);
    write_word(16'h114, 32'd7);
    row = {$urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < 4; i++) begin
      write_word(16'(16'h120 + 4*i), row[32*i +: 32]);
    end
    command(16'h118, 32'd2, error, waits);
    check(!error, "record write ends OKAY");
    check(rows[7][42] == row, "record write stores RECORD_DATA in the row");
    for (int i = 0; i < 4; i++) begin
      write_word(16'(16'h120 + 4*i), 32'd0);
    end
    rows[3][200] = {$urandom, $urandom, $urandom, $urandom};
    write_word(16'h110, 32'd200);
    write_word(16'h114, 32'd3);
    command(16'h118, 32'd1, error, waits);
    check(!error, "record read ends OKAY");
    for (int i = 0; i < 4; i++) begin
      expect_word(16'(16'h120 + 4*i), rows[3][200][32*i +: 32]);
    end
    baseline = commands_done;
    command(16'h118, 32'd3, error, waits);
    check(!error && commands_done == baseline, "RECORD_CMD of 3 starts nothing");

    $display("status and counts");
    store_busy = 1'b1;
    pulse_events(4'b1010, 3, 2, 1);
    repeat (40) @(posedge hclk);
    expect_word(16'h008, 32'h0000_07A1);
    expect_word(16'h010, 32'd3);
    expect_word(16'h014, 32'd2);
    expect_word(16'h018, 32'd1);
    store_busy = 1'b0;
    write_word(16'h00C, 32'h0000_0120);
    repeat (40) @(posedge hclk);
    expect_word(16'h008, 32'h0000_0680);
    expect_word(16'h010, 32'd3);
    write_word(16'h00C, 32'hFFFF_FFFF);
    repeat (40) @(posedge hclk);
    expect_word(16'h008, 32'd0);
    pulse_events(4'b0001, 0, 0, 0);
    repeat (40) @(posedge hclk);
    expect_word(16'h008, 32'h0000_0010);

    $display("core reset alone");
    hold_cycles = 30;
    fork
      command(16'h100, 32'd0, error, waits);
      begin
        repeat (6) @(posedge core_clk);
        reset_core(16);
      end
    join
    check(error, "commit caught by a core reset ends with ERROR");
    check(!cfg_grant_enable && cfg_target == 7'd64, "core reset restores the committed configuration");
    expect_word(16'h028, 32'd77);
    expect_word(16'h010, 32'd0);
    hold_cycles = 6;
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (8) @(posedge hclk);
    expect_word(16'h008, 32'h0000_0002);
    baseline = commands_done;
    command(16'h118, 32'd2, error, waits);
    check(error, "command issued while the core is in reset ends with ERROR");
    repeat (4) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (8) @(posedge hclk);
    check(commands_done == baseline && !cmd_req, "no command replays after the core reset");
    baseline = commits_done;
    command(16'h100, 32'd0, error, waits);
    check(!error && commits_done == baseline + 1 && cfg_target == 7'd77,
          "first commit after the core reset is served");

    $display("hresetn alone");
    hold_cycles = 40;
    baseline = commands_done;
    fork
      begin
        command(16'h118, 32'd2, error, waits);
      end
    join_none
    repeat (5) @(posedge hclk);
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    disable fork;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    repeat (3) @(posedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "hreadyout is high during hresetn");
    // A transfer driven while the slave is in reset must leave no trace
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = 16'h028;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd9;
    repeat (12) @(posedge hclk);
    hresetn = 1'b1;
    wait (commands_done == baseline + 1);
    check(cmd_req == 1'b0 || commands_done == baseline + 1, "command in the core completes");
    repeat (2) @(posedge hclk);
    expect_word(16'h028, 32'd64);
    expect_word(16'h004, 32'd0);
    repeat (20) @(posedge hclk);
    check(dut.command_toggle_h == dut.command_ack_c && dut.command_ack_h == dut.command_ack_c && !cmd_req,
          "handshake ends idle on both sides and no command starts");
    hold_cycles = 6;
    baseline = commits_done;
    command(16'h100, 32'd0, error, waits);
    check(!error && commits_done == baseline + 1 && cfg_target == 7'd64,
          "commit after hresetn is served with the reset configuration");

    $display("hresetn while the core is busy with a command");
    hold_cycles = 60;
    baseline = commands_done;
    fork
      begin
        command(16'h118, 32'd1, error, waits);
      end
    join_none
    repeat (6) @(posedge hclk);
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    disable fork;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    repeat (14) @(posedge hclk);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    check(cmd_req, "the core still works on the command after hresetn");
    hold_cycles = 6;
    command(16'h100, 32'd0, error, waits);
    check(!error, "a commit behind the orphaned command ends OKAY");
    check(commands_done == baseline + 2, "the orphaned command and the new one both ran once");

    $display("hresetn while the core waits to load a commit");
    write_word(16'h028, 32'd99);
    hold_cycles = 60;
    baseline = commits_done;
    fork
      begin
        command(16'h100, 32'd0, error, waits);
      end
    join_none
    repeat (8) @(posedge hclk);
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    disable fork;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    repeat (14) @(posedge hclk);
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    expect_word(16'h028, 32'd64);
    wait (commits_done == baseline + 1);
    repeat (2) @(posedge core_clk);
    check(cfg_target == 7'd99, "a commit cut by hresetn loads the committed configuration");
    hold_cycles = 6;

    $display("first access after the resets");
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (16) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    // The synchronized reset releases on the second edge after hresetn rises
    repeat (2) @(posedge hclk);
    expect_word(16'h000, 32'h4241_0001);
    reset_core(16);
    value = 32'd2;
    while (value[1]) begin
      read_word(16'h008, value);
    end
    command(16'h100, 32'd0, error, waits);
    check(!error, "commit as soon as STATUS shows the core out of reset ends OKAY");

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "ahb bench failed");
    end
    $finish;
  end

endmodule
