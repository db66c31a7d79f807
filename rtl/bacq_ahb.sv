// AHB-Lite register slave

module bacq_ahb
  import bacq_pkg::*;
(
  // AHB side
  input  logic                            hclk,
  input  logic                            hresetn,
  input  logic                            ahb_hsel,
  input  logic [15:0]                     ahb_haddr,
  input  logic [1:0]                      ahb_htrans,
  input  logic                            ahb_hwrite,
  input  logic [2:0]                      ahb_hsize,
  input  logic [2:0]                      ahb_hburst,
  input  logic [3:0]                      ahb_hprot,
  input  logic [31:0]                     ahb_hwdata,
  input  logic                            ahb_hready,
  output logic [31:0]                     ahb_hrdata,
  output logic                            ahb_hreadyout,
  output logic                            ahb_hresp,

  // Core side
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,

  // Commands
  output logic                            cmd_req,
  output logic [1:0]                      cmd_kind,
  output logic [ONU_BITS-1:0]             cmd_onu,
  output logic [3:0]                      cmd_sram,
  output logic [SRAM_WIDTH-1:0]           cmd_wdata,
  input  logic                            cmd_done,
  input  logic [SRAM_WIDTH-1:0]           cmd_rdata,

  // Committed configuration
  input  logic                            cfg_load,
  output logic                            cfg_grant_enable,
  output logic [THRESHOLD_BITS-1:0]       cfg_threshold,
  output logic [WINDOW_BITS-1:0]          cfg_window,
  output logic [TARGET_BITS-1:0]          cfg_target,
  output logic [15:0]                     cfg_tap_wait,
  output logic [TEMPLATES*CORRELATOR_TAPS-1:0] cfg_templates,
  output logic [25*MINV_BITS-1:0]         cfg_minv,

  // Status
  input  logic                            store_busy,
  input  logic [LANES-1:0]                slip_event,
  input  logic                            missed_event,
  input  logic                            dropped_event,
  input  logic                            lost_event
);

  // Word offsets of the register map
  localparam logic [6:0] WORD_ID            = 7'd0;
  localparam logic [6:0] WORD_CONTROL       = 7'd1;
  localparam logic [6:0] WORD_STATUS        = 7'd2;
  localparam logic [6:0] WORD_STATUS_CLEAR  = 7'd3;
  localparam logic [6:0] WORD_MISSED        = 7'd4;
  localparam logic [6:0] WORD_DROPPED       = 7'd5;
  localparam logic [6:0] WORD_LOST          = 7'd6;
  localparam logic [6:0] WORD_THRESHOLD     = 7'd8;
  localparam logic [6:0] WORD_WINDOW        = 7'd9;
  localparam logic [6:0] WORD_TARGET        = 7'd10;
  localparam logic [6:0] WORD_TAP_WAIT      = 7'd11;
  localparam logic [6:0] WORD_TEMPLATE      = 7'd16;
  localparam logic [6:0] WORD_MINV          = 7'd32;
  localparam logic [6:0] WORD_CONFIG_COMMIT = 7'd64;
  localparam logic [6:0] WORD_RECORD_ONU    = 7'd68;
  localparam logic [6:0] WORD_RECORD_SRAM   = 7'd69;
  localparam logic [6:0] WORD_RECORD_CMD    = 7'd70;
  localparam logic [6:0] WORD_RECORD_DATA   = 7'd72;

  localparam logic [31:0] DESIGN_ID = 32'h4241_0001;

  localparam logic [1:0] KIND_COMMIT = 2'd0;
  localparam logic [1:0] KIND_READ   = 2'd1;
  localparam logic [1:0] KIND_WRITE  = 2'd2;

  localparam int STICKY_BITS = 7;
  localparam int COUNT_BITS  = 16;
  localparam int SNAP_BITS   = 2 + STICKY_BITS + 3 * COUNT_BITS;

  // ---------------------------------------------------------------------------
  // Resets of both domains

  logic h_rst_n;
  logic core_alive_h;

  bacq_reset_sync u_hclk_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (h_rst_n)
  );

  // Keep this synchronizer out of hresetn, so that the first transfer after
  // hresetn already sees whether the core is in reset.
  bacq_sync #(.WIDTH(1)) u_core_reset_to_hclk (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_alive_h)
  );

  // ---------------------------------------------------------------------------
  // Handshake toggles

  logic                  command_toggle_h;
  logic                  command_ack_h;
  logic                  command_toggle_c;
  logic                  command_ack_c;
  logic                  status_toggle_h;
  logic                  status_ack_h;
  logic                  status_toggle_c;
  logic                  status_ack_c;

  // Only the core reset clears the handshakes. hresetn leaves a request in
  // flight and its held values alone, so the core never sees them move.
  bacq_sync #(.WIDTH(2)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({status_toggle_h, command_toggle_h}),
    .q     ({status_toggle_c, command_toggle_c})
  );

  bacq_sync #(.WIDTH(2)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (core_alive_h),
    .d     ({status_ack_c, command_ack_c}),
    .q     ({status_ack_h, command_ack_h})
  );

  // ---------------------------------------------------------------------------
  // Address phase

  logic                  accept;
  logic [6:0]            address_word;
  logic                  address_in_map;
  logic                  address_command;

  logic                  data_write;
  logic [6:0]            data_word;
  logic                  command_first;
  logic                  command_wait;
  logic                  error_first;
  logic                  error_start;

  // Nothing is accepted while the slave is held in reset or stalls a transfer
  assign accept          = h_rst_n && ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_word    = ahb_haddr[8:2];
  assign address_in_map  = ahb_haddr[15:9] == '0;
  assign address_command = address_in_map && ahb_hwrite
                           && (address_word == WORD_CONFIG_COMMIT || address_word == WORD_RECORD_CMD);

  // ---------------------------------------------------------------------------
  // Register file in hclk

  logic                  control_grant;
  logic [THRESHOLD_BITS-1:0] threshold_h;
  logic [WINDOW_BITS-1:0]    window_h;
  logic [TARGET_BITS-1:0]    target_h;
  logic [15:0]               tap_wait_h;
  logic [CORRELATOR_TAPS-1:0] template_h [TEMPLATES];
  logic [MINV_BITS-1:0]       minv_h [25];
  logic [ONU_BITS-1:0]        record_onu_h;
  logic [3:0]                 record_sram_h;
  logic [31:0]                record_data_h [4];

  logic                  view_grant;
  logic [THRESHOLD_BITS-1:0] view_threshold;
  logic [WINDOW_BITS-1:0]    view_window;
  logic [TARGET_BITS-1:0]    view_target;
  logic [15:0]               view_tap_wait;
  logic [CORRELATOR_TAPS-1:0] view_template [TEMPLATES];
  logic [MINV_BITS-1:0]       view_minv [25];
  logic [ONU_BITS-1:0]        view_onu;
  logic [3:0]                 view_sram;
  logic [31:0]                view_data [4];

  logic                  command_finish;
  logic                  command_launch;
  logic                  commit_launch;
  logic                  command_idle;
  logic                  command_sent;
  logic [1:0]            held_kind;
  logic [ONU_BITS-1:0]   held_onu;
  logic [3:0]            held_sram;
  logic [SRAM_WIDTH-1:0] held_wdata;
  logic [SRAM_WIDTH-1:0] read_data_c;

  logic                  held_grant;
  logic [THRESHOLD_BITS-1:0] held_threshold;
  logic [WINDOW_BITS-1:0]    held_window;
  logic [TARGET_BITS-1:0]    held_target;
  logic [15:0]               held_tap_wait;
  logic [CORRELATOR_TAPS-1:0] held_template [TEMPLATES];
  logic [MINV_BITS-1:0]       held_minv [25];
  logic                  held_clk;

  logic                  file_clk;
  logic                  file_enable;

  logic                  status_open;
  logic                  status_done;
  logic [STICKY_BITS-1:0] clear_pending;
  logic [STICKY_BITS-1:0] clear_sent;
  logic [SNAP_BITS-1:0]  snapshot_c;
  logic [SNAP_BITS-1:0]  status_h;
  logic [SNAP_BITS-1:0]  view_status;

  logic [31:0]           read_value;

  logic [127:0]          write_hit;

  // Next value of every register, so that a read right behind a write sees it
  assign write_hit = data_write ? (128'd1 << data_word) : '0;

  assign view_grant     = write_hit[WORD_CONTROL] ? ahb_hwdata[0] : control_grant;
  assign view_threshold = write_hit[WORD_THRESHOLD] ? ahb_hwdata[THRESHOLD_BITS-1:0] : threshold_h;
  assign view_window    = write_hit[WORD_WINDOW] ? ahb_hwdata[WINDOW_BITS-1:0] : window_h;
  assign view_target    = write_hit[WORD_TARGET] ? ahb_hwdata[TARGET_BITS-1:0] : target_h;
  assign view_tap_wait  = write_hit[WORD_TAP_WAIT] ? ahb_hwdata[15:0] : tap_wait_h;
  assign view_onu       = write_hit[WORD_RECORD_ONU] ? ahb_hwdata[ONU_BITS-1:0] : record_onu_h;
  assign view_sram      = write_hit[WORD_RECORD_SRAM] ? ahb_hwdata[3:0] : record_sram_h;

  for (genvar j = 0; j < TEMPLATES; j++) begin : g_template_view
    always_comb begin
      view_template[j] = template_h[j];
      if (write_hit[WORD_TEMPLATE + 7'(2*j)]) begin
        view_template[j][31:0] = ahb_hwdata;
      end
      if (write_hit[WORD_TEMPLATE + 7'(2*j + 1)]) begin
        view_template[j][CORRELATOR_TAPS-1:32] = ahb_hwdata[CORRELATOR_TAPS-33:0];
      end
    end
  end

  for (genvar k = 0; k < 25; k++) begin : g_minv_view
    assign view_minv[k] = write_hit[WORD_MINV + 7'(k)] ? ahb_hwdata[MINV_BITS-1:0] : minv_h[k];
  end

  // A finished record read replaces RECORD_DATA with the row
  for (genvar i = 0; i < 4; i++) begin : g_data_view
    always_comb begin
      if (command_finish && held_kind == KIND_READ) begin
        view_data[i] = read_data_c[32*i +: 32];
      end else if (write_hit[WORD_RECORD_DATA + 7'(i)]) begin
        view_data[i] = ahb_hwdata;
      end else begin
        view_data[i] = record_data_h[i];
      end
    end
  end

  // Gate the register file clock
  assign file_enable = !h_rst_n || data_write || command_finish;

  bacq_clock_gate u_file_gate (
    .clk         (hclk),
    .enable      (file_enable),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (!h_rst_n) begin
      control_grant <= 1'b0;
      threshold_h   <= '1;
      window_h      <= '0;
      target_h      <= 7'd64;
      tap_wait_h    <= 16'd1024;
      record_onu_h  <= '0;
      record_sram_h <= '0;
      for (int j = 0; j < TEMPLATES; j++) begin
        template_h[j] <= '0;
      end
      for (int k = 0; k < 25; k++) begin
        minv_h[k] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        record_data_h[i] <= '0;
      end
    end else begin
      control_grant <= view_grant;
      threshold_h   <= view_threshold;
      window_h      <= view_window;
      target_h      <= view_target;
      tap_wait_h    <= view_tap_wait;
      record_onu_h  <= view_onu;
      record_sram_h <= view_sram;
      for (int j = 0; j < TEMPLATES; j++) begin
        template_h[j] <= view_template[j];
      end
      for (int k = 0; k < 25; k++) begin
        minv_h[k] <= view_minv[k];
      end
      for (int i = 0; i < 4; i++) begin
        record_data_h[i] <= view_data[i];
      end
    end
  end

  // Read multiplexer
  assign view_status = status_done ? snapshot_c : status_h;

  always_comb begin
    read_value = '0;
    if (address_in_map) begin
      case (address_word)
        WORD_ID:          read_value = DESIGN_ID;
        WORD_CONTROL:     read_value = {31'd0, view_grant};
        WORD_STATUS:      read_value = {21'd0, view_status[8:2], 1'b0,
                                        view_status[1] || command_wait, !core_alive_h,
                                        view_status[0]};
        WORD_MISSED:      read_value = {16'd0, view_status[9 +: COUNT_BITS]};
        WORD_DROPPED:     read_value = {16'd0, view_status[9 + COUNT_BITS +: COUNT_BITS]};
        WORD_LOST:        read_value = {16'd0, view_status[9 + 2*COUNT_BITS +: COUNT_BITS]};
        WORD_THRESHOLD:   read_value = 32'(view_threshold);
        WORD_WINDOW:      read_value = 32'(view_window);
        WORD_TARGET:      read_value = 32'(view_target);
        WORD_TAP_WAIT:    read_value = 32'(view_tap_wait);
        WORD_RECORD_ONU:  read_value = 32'(view_onu);
        WORD_RECORD_SRAM: read_value = 32'(view_sram);
        default: begin
          if (address_word >= WORD_TEMPLATE && address_word < WORD_TEMPLATE + 7'd8) begin
            if (address_word[0]) begin
              read_value = 32'(view_template[address_word[2:1]][CORRELATOR_TAPS-1:32]);
            end else begin
              read_value = view_template[address_word[2:1]][31:0];
            end
          end else if (address_word >= WORD_MINV && address_word < WORD_MINV + 7'd25) begin
            read_value = 32'(view_minv[5'(address_word - WORD_MINV)]);
          end else if (address_word >= WORD_RECORD_DATA && address_word < WORD_RECORD_DATA + 7'd4) begin
            read_value = view_data[address_word[1:0]];
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer control in hclk

  logic                  command_valid;
  logic [1:0]            command_kind;

  // Decode the command in its data phase
  always_comb begin
    command_valid = 1'b0;
    command_kind  = KIND_COMMIT;
    if (data_word == WORD_CONFIG_COMMIT) begin
      command_valid = 1'b1;
    end else if (ahb_hwdata == 32'd1) begin
      command_valid = 1'b1;
      command_kind  = KIND_READ;
    end else if (ahb_hwdata == 32'd2) begin
      command_valid = 1'b1;
      command_kind  = KIND_WRITE;
    end
  end

  // A command waits in its data phase with hreadyout low, and a core reset
  // turns it into the two-cycle ERROR response. After hresetn a command can
  // find the handshake still busy with one that the reset cut off, and then
  // waits for it before it is sent.
  assign command_idle   = command_toggle_h == command_ack_h;
  assign command_finish = command_wait && command_sent && core_alive_h && command_idle;

  assign error_start = (accept && ahb_hsize != 3'd2)
                       || (accept && address_command && !core_alive_h)
                       || (command_first && !core_alive_h)
                       || (command_wait && !core_alive_h);

  // Launch from flops and synchronizers only, never from the asynchronously
  // asserting h_rst_n, so that a launch at the edge where hresetn arrives
  // moves the toggle and every held value together.
  assign command_launch = core_alive_h && command_idle
                          && ((command_first && command_valid) || (command_wait && !command_sent));
  assign commit_launch  = command_launch && command_kind == KIND_COMMIT;

  always_ff @(posedge hclk) begin
    if (!h_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      data_write    <= 1'b0;
      data_word     <= '0;
      command_first <= 1'b0;
      command_wait  <= 1'b0;
      command_sent  <= 1'b0;
      error_first   <= 1'b0;
    end else begin
      data_write    <= 1'b0;
      command_first <= 1'b0;
      error_first   <= 1'b0;
      if (error_first) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b1;
      end else if (error_start) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
        error_first   <= 1'b1;
        command_wait  <= 1'b0;
        command_sent  <= 1'b0;
      end else if (command_first) begin
        ahb_hreadyout <= !command_valid;
        ahb_hresp     <= 1'b0;
        command_wait  <= command_valid;
        command_sent  <= command_launch;
      end else if (command_finish) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
        command_wait  <= 1'b0;
        command_sent  <= 1'b0;
      end else if (command_wait) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b0;
        command_sent  <= command_sent || command_launch;
      end else if (accept && address_command) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b0;
        command_first <= 1'b1;
        data_word     <= address_word;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
        if (accept && ahb_hwrite && address_in_map) begin
          data_write <= 1'b1;
          data_word  <= address_word;
        end
      end
    end
  end

  // Read data straight from a flop
  always_ff @(posedge hclk) begin
    if (!h_rst_n) begin
      ahb_hrdata <= '0;
    end else if (accept && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // Launch a command toward the core with its data held beside the toggle
  always_ff @(posedge hclk) begin
    if (!core_alive_h) begin
      command_toggle_h <= 1'b0;
    end else if (command_launch) begin
      command_toggle_h <= !command_toggle_h;
    end
  end

  // The held command and configuration have no reset and change only at a
  // launch, which waits for the previous acknowledge. They stay still until
  // the core has used them, whatever hresetn or the host does meanwhile.
  always_ff @(posedge hclk) begin
    if (command_launch) begin
      held_kind  <= command_kind;
      held_onu   <= record_onu_h;
      held_sram  <= record_sram_h;
      held_wdata <= {record_data_h[3], record_data_h[2], record_data_h[1], record_data_h[0]};
    end
  end

  bacq_clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (commit_launch),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (commit_launch) begin
      held_grant     <= control_grant;
      held_threshold <= threshold_h;
      held_window    <= window_h;
      held_target    <= target_h;
      held_tap_wait  <= tap_wait_h;
      for (int j = 0; j < TEMPLATES; j++) begin
        held_template[j] <= template_h[j];
      end
      for (int k = 0; k < 25; k++) begin
        held_minv[k] <= minv_h[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status exchange, free running

  // Each round trip takes about four hclk cycles and carries the pending
  // STATUS_CLEAR bits to the core. The exchange runs on through hresetn, so
  // STATUS and the counts are never older than one round trip.
  assign status_done = status_open && status_toggle_h == status_ack_h;

  always_ff @(posedge hclk) begin
    if (!core_alive_h) begin
      status_toggle_h <= 1'b0;
      status_open     <= 1'b0;
    end else if (!status_open || status_done) begin
      status_toggle_h <= !status_toggle_h;
      status_open     <= 1'b1;
    end
  end

  // Change clear_sent only with a new request toggle
  always_ff @(posedge hclk) begin
    if (!core_alive_h || !status_open || status_done) begin
      clear_sent    <= clear_pending | (write_hit[WORD_STATUS_CLEAR] ? ahb_hwdata[10:4] : '0);
      clear_pending <= '0;
    end else if (write_hit[WORD_STATUS_CLEAR]) begin
      clear_pending <= clear_pending | ahb_hwdata[10:4];
    end
  end

  always_ff @(posedge hclk) begin
    if (!core_alive_h) begin
      status_h <= '0;
    end else if (status_done) begin
      status_h <= snapshot_c;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side

  logic                  command_active;
  logic                  command_start;
  logic                  commit_load;
  logic                  status_request;
  logic [LANES-1:0]      slip_sticky;
  logic                  missed_sticky;
  logic                  dropped_sticky;
  logic                  lost_sticky;
  logic [STICKY_BITS-1:0] sticky_next;
  logic [COUNT_BITS-1:0] missed_count;
  logic [COUNT_BITS-1:0] dropped_count;
  logic [COUNT_BITS-1:0] lost_count;
  logic [COUNT_BITS-1:0] missed_next;
  logic [COUNT_BITS-1:0] dropped_next;
  logic [COUNT_BITS-1:0] lost_next;
  logic                  config_clk;
  logic                  config_enable;

  // Start a command once the core is free
  // The reset is left out of the start, which loads the 140 command registers:
  // the reset of command_active alone keeps a command from starting, and the
  // command registers are read only while it is set. Through the core reset's
  // tree the start reached u_ahb.cmd_wdata 20 to 69 ps late at SS (top_ls_6).
  assign command_start = !command_active && command_toggle_c != command_ack_c;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_active <= 1'b0;
    end else if (command_start) begin
      command_active <= 1'b1;
    end else if (command_active && cmd_done) begin
      command_active <= 1'b0;
    end
  end

  // Acknowledge every command, also one that hresetn cut off on the bus
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_ack_c <= 1'b0;
    end else if (command_active && cmd_done) begin
      command_ack_c <= !command_ack_c;
    end
  end

  // Copy the held command and return the row
  always_ff @(posedge core_clk) begin
    if (command_start) begin
      cmd_kind  <= held_kind;
      cmd_onu   <= held_onu;
      cmd_sram  <= held_sram;
      cmd_wdata <= held_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (command_active && cmd_done) begin
      read_data_c <= cmd_rdata;
    end
  end

  assign cmd_req = command_active;

  // Load the held configuration only inside a commit command
  assign commit_load   = cfg_load && command_active && cmd_kind == KIND_COMMIT;
  assign config_enable = !core_rst_n || commit_load;

  bacq_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      cfg_grant_enable <= 1'b0;
      cfg_threshold    <= '1;
      cfg_window       <= '0;
      cfg_target       <= 7'd64;
      cfg_tap_wait     <= 16'd1024;
      cfg_templates    <= '0;
      cfg_minv         <= '0;
    end else if (commit_load) begin
      cfg_grant_enable <= held_grant;
      cfg_threshold    <= held_threshold;
      cfg_window       <= held_window;
      cfg_target       <= held_target;
      cfg_tap_wait     <= held_tap_wait;
      for (int j = 0; j < TEMPLATES; j++) begin
        cfg_templates[CORRELATOR_TAPS*j +: CORRELATOR_TAPS] <= held_template[j];
      end
      for (int k = 0; k < 25; k++) begin
        cfg_minv[MINV_BITS*k +: MINV_BITS] <= held_minv[k];
      end
    end
  end

  // Sticky bits and counts, cleared on request from hclk
  assign status_request = core_rst_n && status_toggle_c != status_ack_c;
  assign sticky_next    = ({lost_sticky, dropped_sticky, missed_sticky, slip_sticky}
                           & ~(status_request ? clear_sent : '0))
                          | {lost_event, dropped_event, missed_event, slip_event};
  assign missed_next    = missed_count + COUNT_BITS'(missed_event && missed_count != '1);
  assign dropped_next   = dropped_count + COUNT_BITS'(dropped_event && dropped_count != '1);
  assign lost_next      = lost_count + COUNT_BITS'(lost_event && lost_count != '1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slip_sticky    <= '0;
      missed_sticky  <= 1'b0;
      dropped_sticky <= 1'b0;
      lost_sticky    <= 1'b0;
      missed_count   <= '0;
      dropped_count  <= '0;
      lost_count     <= '0;
    end else begin
      {lost_sticky, dropped_sticky, missed_sticky, slip_sticky} <= sticky_next;
      missed_count  <= missed_next;
      dropped_count <= dropped_next;
      lost_count    <= lost_next;
    end
  end

  // Answer each status request with a snapshot. The counts go in as they
  // stood a cycle earlier, which keeps the increment out of this path.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_ack_c <= 1'b0;
    end else if (status_request) begin
      status_ack_c <= !status_ack_c;
    end
  end

  // Keep the snapshot out of the core reset, since hclk may be taking it
  // just as that reset arrives. hclk reads it only after a request filled it.
  always_ff @(posedge core_clk) begin
    if (status_request) begin
      snapshot_c <= {lost_count, dropped_count, missed_count, sticky_next, command_active, store_busy};
    end
  end

`ifndef SYNTHESIS
  // Arm the checks once a core reset has acted
  // hresetn leaves them armed, because the held values must survive it.
  logic hclk_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (!core_alive_h) begin
      hclk_reset_seen <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // Pack the held configuration for the checks
  logic [TEMPLATES*CORRELATOR_TAPS-1:0] held_template_bits;
  logic [25*MINV_BITS-1:0]              held_minv_bits;

  always_comb begin
    for (int j = 0; j < TEMPLATES; j++)
      held_template_bits[CORRELATOR_TAPS*j +: CORRELATOR_TAPS] = held_template[j];
    for (int k = 0; k < 25; k++)
      held_minv_bits[MINV_BITS*k +: MINV_BITS] = held_minv[k];
  end

  // Check that what a request carries stays still until it is answered
  held_command_still : assert property (@(posedge hclk) disable iff (!core_alive_h || !hclk_reset_seen)
    !command_idle |=> $stable({held_kind, held_onu, held_sram, held_wdata}));
  held_config_still : assert property (@(posedge hclk) disable iff (!core_alive_h || !hclk_reset_seen)
    !command_idle |=> $stable({held_grant, held_threshold, held_window, held_target, held_tap_wait,
                               held_template_bits, held_minv_bits}));
  clear_sent_still : assert property (@(posedge hclk) disable iff (!core_alive_h || !hclk_reset_seen)
    status_toggle_h != status_ack_h |=> $stable(clear_sent));
  snapshot_still : assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_reset_seen)
    !status_request |=> $stable(snapshot_c));
  read_data_still : assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_reset_seen)
    !(command_active && cmd_done) |=> $stable(read_data_c));
`endif

endmodule
