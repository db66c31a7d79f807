# Settings of the bacq_top flow

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $flow_root flow plan.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Inputs and results
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set netlist      [setting TOP_NETLIST [file join $flow_root build synth bacq_top synth.v]]
set lane_lef     [setting TOP_LANE_LEF [file join $flow_root build bacq_lane views bacq_lane.lef]]
set sdc_file     [setting TOP_SDC ""]
set results      [setting TOP_RESULTS [file join $flow_root build bacq_top]]
file mkdir $results

set tech_lef  [file join $platform_dir lef asap7_tech_1x_201209.lef]
set sram_lef  [setting TOP_SRAM_LEF [file join $platform_dir lef fakeram_256x128.lef]]
set cell_lefs [list \
  [file join $platform_dir lef asap7sc7p5t_28_R_1x_220121a.lef] \
  [file join $platform_dir lef asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $platform_dir lef asap7sc7p5t_28_SL_1x_220121a.lef] \
  $sram_lef]

# Threads
set_thread_count 4

# Floorplan
set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo   {0.54 1.08}

# Pins
set east_regions {
  eq_tap_*    {right 2.0 46.0}
  eq_sample_* {right 48.0 152.0}
}
set south_regions {
  hclk        {bottom 6.0 60.0}
  hresetn     {bottom 6.0 60.0}
  ahb_*       {bottom 6.0 60.0}
  mac_*       {bottom 295.0 345.0}
  scan_en     {bottom 62.0 80.0}
  scan_mode   {bottom 62.0 80.0}
}

# Placement
set placement_density 0.62

# Global route
set route_adjustment {M1 0.5 M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
