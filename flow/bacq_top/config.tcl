# Settings of the bacq_top flow

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $flow_root flow plan.tcl]
source [file join $flow_root flow common hooks.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Inputs and results
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set netlist      [setting TOP_NETLIST [file join $flow_root build synth bacq_top synth.v]]
set lane_lef     [setting TOP_LANE_LEF [file join $flow_root build bacq_lane views bacq_lane.lef]]
set sdc_file     [setting TOP_SDC [file join $flow_root constraints bacq_top_func.sdc]]
set lane_lib     [setting TOP_LANE_LIB [file join $flow_root build bacq_lane views bacq_lane_ss.lib]]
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
# The partitions are tapped with the same cell, so that the wells inside them
# meet a tap that the top's own checks know.
set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo   {1.08 1.08}

# Pins
# The tap ports take the east edge beside the strip and the sample ports the
# rest, beside lane 3 and the east column.
set east_regions {
  eq_tap_*    {right 2.0 110.0}
  eq_sample_* {right 114.0 207.0}
}
set south_regions {
  hclk        {bottom 6.0 60.0}
  hresetn     {bottom 6.0 60.0}
  ahb_*       {bottom 6.0 60.0}
  mac_*       {bottom 120.0 180.0}
  scan_en     {bottom 62.0 80.0}
  scan_mode   {bottom 62.0 80.0}
}

# Each lane's chain pins sit under the partition's own, which lie just east
# of the middle of its south edge.
set lane_chain_pins {95.0 115.0}

# Placement
set port_buffer       BUFx2_ASAP7_75t_L
set placement_density 0.40
set placement_seed    [setting TOP_PLACE_SEED 2]

# Global route
# M6 keeps 10% in reserve, not the kit's 25%. It carries the long east-bound
# wires straight over the SRAM block, where they have no pins and few vias.
set route_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.25}

# Timing views
# The partition enters by its SS view, and the SRAMs by their only view. The
# constraints set globals of their own (core_side, bus_side, lane), so no
# setting of the flow may share those names.
proc read_timing {} {
  global flow_root platform_dir lane_lib sdc_file
  source [file join $flow_root flow common kit.tcl]
  read_liberty [file join $platform_dir lib NLDM fakeram_256x128.lib]
  read_liberty $lane_lib
  read_sdc $sdc_file
  source [file join $platform_dir setRC.tcl]
}

# Stage results
proc save_top_stage {stage} {
  global results
  write_db [file join $results $stage.odb]
  write_def [file join $results $stage.def]
  puts "top: saved $stage to $results"
}

proc report_top_stage {stage} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} { continue }
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {$area / $dbu / $dbu}]
  puts [format "top: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, %d cells, %.0f um2 of cells and taps" \
    $stage [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] $cells $area]
}

# Scan
# The partitions keep the plan's 2,000 flops a chain. The top's 22,090 flops
# need about 2,760 a chain on its eight ports, so the stitch takes up to 2,800
# here and the chain check holds the plan's figure as an open miss.
set scan_chains       8
set scan_chain_limit  2800
set scan_plan_limit   2000
set lockup_master     DLLx1_ASAP7_75t_L
set scan_gate_master  AND2x2_ASAP7_75t_L
set sync_first_stage  {*_sync.stage1_q*}
set scan_clock_root   core_clk
set scan_root_first   1
set scan_band_height  5.4
set scan_splice_runs  1

# Clock trees
# SLVT buffers keep core_clk within its 650 ps insertion from the corner pin
# across the 836 um strip; LVT ones gave 700 ps at the top registers.
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set sram_clock_buffer  BUFx8_ASAP7_75t_SL
set sram_buffer_delay  20
set sram_clock_lead    80
set sram_clock_reach   60
set clock_skew_aim     60
set setup_margin       5

# Routed setup ECO
# Sign-off's extraction read the MAC input paths up to 10 ps worse than the
# flow's, so the routed ECO keeps more in hand than the placed repairs.
set eco_setup_margin   12

# Hold
# Flat timing reads hold at the partition boundary a few picoseconds worse
# than the top alone, so the repair keeps that much in hand.
set shift_sdc    [setting TOP_SHIFT_SDC [file join $flow_root constraints bacq_top_shift.sdc]]
set hold_margin  6
set eco_hold_margin  5

# Fill
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Nets from the reset gate of mac_grant_ready to its port
# The shift constraints hold core_rst_n at 1, so a shift session cannot see the
# functional bound from core_rst_n to mac_grant_ready, and a hold buffer on the
# gate's output, which both paths share, takes that bound's margin (two took
# 38 ps in one layout). The shift sessions keep their hold repair off these nets.
proc reset_gate_nets {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm mac_grant_ready] getNet]
  set names {}
  while {1} {
    lappend names [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
    set net [[$driver findITerm A] getNet]
  }
  puts "flow: [llength $names] nets from the mac_grant_ready gate to its port"
  return $names
}

# Partition timing views by corner and mode
proc lane_view {corner mode} {
  global lane_lib
  set stem [expr {$mode eq "func" ? "bacq_lane_$corner" : "bacq_lane_${mode}_$corner"}]
  return [file join [file dirname $lane_lib] $stem.lib]
}

# Time one mode at SS and FF, with that mode's partition views
# A session links each partition to one view, and the views differ in their
# arcs between modes, so each mode is repaired in a session of its own. The
# SRAMs have one view, which serves both corners.
proc read_scenes {mode} {
  global flow_root platform_dir sdc_file shift_sdc
  set ::kit_corners {SS FF}
  source [file join $flow_root flow common kit.tcl]
  set sram_lib [file join $platform_dir lib NLDM fakeram_256x128.lib]
  read_liberty $sram_lib
  foreach corner {ss ff} {
    read_liberty [lane_view $corner $mode]
  }
  set ::clock_tree_built 1
  read_sdc -mode $mode [expr {$mode eq "func" ? $sdc_file : $shift_sdc}]
  foreach corner {SS FF} {
    set libraries [concat [kit_libraries $corner] [list $sram_lib [lane_view [string tolower $corner] $mode]]]
    define_scene [string tolower $corner]_$mode -mode $mode -liberty $libraries
  }
  source [file join $platform_dir setRC.tcl]
  set_wire_rc -clock -layer M5

  if {$mode eq "func"} { bound_chain_heads }
}

# Bound the partitions' chain heads as flat timing does
# scan_in is bounded with -ignore_clock_latency, but a partition's view folds
# the latency of the register that each scan_in pin reaches into the pin's
# arcs, so the views make those paths that much shorter than flat timing
# does. The repair sessions take the bound less that latency, which the
# partition's views stage records for each pin.
proc bound_chain_heads {} {
  set lane_scan_latency [dict create]
  source [file join [file dirname [lane_view ss func]] bacq_lane_scan_heads.tcl]
  set period [get_property [get_clocks core_clk] period]
  set tightened 0
  dict for {port latency} $lane_scan_latency {
    if {$latency <= 0.0} { continue }
    set_max_delay [expr {$period - $latency}] -ignore_clock_latency -from [get_ports scan_in*] \
      -to [get_pins u_lane*/$port]
    incr tightened
  }
  puts "flow: $tightened scan_in pins of the partition bounded less their chain heads' latency"
}

# Read routed parasitics, then the mode's constraints again
# The port budgets count from the register whose clock arrives at the mean,
# which the constraints pick when they are read. Picked before the routed
# parasitics, it lay 16 ps before the routed mean on top_ls_1, and the flow
# passed eq_tap_in_data paths by 5 ps that sign-off, which reads its
# constraints after the parasitics, failed by 13 ps.
proc read_routed_parasitics {mode spef} {
  global sdc_file shift_sdc
  read_spef $spef
  read_sdc -mode $mode [expr {$mode eq "func" ? $sdc_file : $shift_sdc}]
  set_propagated_clock [all_clocks]
  if {$mode eq "func"} { bound_chain_heads }
}


# Return the SLVT twin of a kit cell, or nothing
proc slvt_twin {master} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> stem]} { return "" }
  set twin [get_lib_cells -quiet */${stem}_ASAP7_75t_SL]
  if {[llength $twin] == 0} { return "" }
  return [get_name [lindex $twin 0]]
}

# Swap every cell on the paths within margin of setup at SS for its SLVT twin
# A twin has the same outline and pins, so no cell moves and no wire changes,
# and the extraction that the session timed stays valid.
proc swap_near_paths {margin rounds} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes ss_func -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} { break }
    set cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} { continue }
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] 1
      }
    }
    set round_swaps 0
    foreach name [dict keys $cells] {
      # Port buffers and other held cells keep their masters
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} { continue }
      set cell [get_cells $name]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set twin [slvt_twin $master]
      if {$twin eq ""} { continue }
      replace_cell $cell $twin
      incr round_swaps
    }
    puts [format "flow: threshold ECO round %d, %d paths within %.1f ps, %d cells swapped" \
      $round [llength $paths] $margin $round_swaps]
    incr swapped $round_swaps
    if {$round_swaps == 0} { break }
  }
  return $swapped
}
