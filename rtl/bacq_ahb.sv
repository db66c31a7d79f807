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

  // Hold the outputs at their reset values until the register file lands
  assign ahb_hrdata       = '0;
  assign ahb_hreadyout    = 1'b1;
  assign ahb_hresp        = 1'b0;
  assign cmd_req          = 1'b0;
  assign cmd_kind         = '0;
  assign cmd_onu          = '0;
  assign cmd_sram         = '0;
  assign cmd_wdata        = '0;
  assign cfg_grant_enable = 1'b0;
  assign cfg_threshold    = '1;
  assign cfg_window       = '0;
  assign cfg_target       = 7'd64;
  assign cfg_tap_wait     = 16'd1024;
  assign cfg_templates    = '0;
  assign cfg_minv         = '0;

endmodule
