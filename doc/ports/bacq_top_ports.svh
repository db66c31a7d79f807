// Port list of bacq_top (fixed)
module bacq_top
  import bacq_pkg::*;
(
  // Core clock and reset, southwest corner
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // ADC lanes, north edge
  input  logic                   lane_clk0,
  input  logic                   lane_clk1,
  input  logic                   lane_clk2,
  input  logic                   lane_clk3,
  input  logic                   lane_rst_n0,
  input  logic                   lane_rst_n1,
  input  logic                   lane_rst_n2,
  input  logic                   lane_rst_n3,
  input  logic [WORD_BITS-1:0]   adc_data0,
  input  logic [WORD_BITS-1:0]   adc_data1,
  input  logic [WORD_BITS-1:0]   adc_data2,
  input  logic [WORD_BITS-1:0]   adc_data3,

  // Corrected samples, east edge
  output logic [LANES*WORD_BITS-1:0] eq_sample_data,
  output logic                   eq_sample_valid,
  output logic                   eq_sample_burst,

  // Seed taps to the equalizer, east edge
  output logic [TAP_BEAT_BITS-1:0] eq_tap_out_data,
  output logic [ONU_BITS-1:0]    eq_tap_out_onu,
  output logic                   eq_tap_out_valid,
  input  logic                   eq_tap_out_ready,

  // Converged taps from the equalizer, east edge
  input  logic [TAP_BEAT_BITS-1:0] eq_tap_in_data,
  input  logic [ONU_BITS-1:0]    eq_tap_in_onu,
  input  logic                   eq_tap_in_valid,
  output logic                   eq_tap_in_ready,

  // MAC grants, south edge
  input  logic [GRANT_BITS-1:0]  mac_grant_data,
  input  logic                   mac_grant_valid,
  output logic                   mac_grant_ready,

  // AHB-Lite slave, south edge
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // Scan, south edge
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_PORTS-1:0]  scan_in,
  output logic [SCAN_PORTS-1:0]  scan_out
);
