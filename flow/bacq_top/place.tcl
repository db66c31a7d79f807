# Placement of bacq_top

source [file join [file dirname [info script]] config.tcl]
read_db [file join $results 2_floorplan.odb]
read_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parts of the strip
# The SRAM channels and the row band over the SRAM block stay free for the
# store and for buffers, apart from a thin band of boundary registers under
# each partition.
set strip_top   [nm {$strip_height - 1.08}]
set lane_band   [nm {$strip_top - 8 * $row_height}]
set core_east   [nm {$die_width - $core_edge_inset}]

# Keep the west and east parts 5 um off the ends of the SRAM block
# Wires that leave them eastward or westward climb to M6 before they pass
# over the SRAMs. With the parts up against the block those climbs shared
# one column of gcells with the parts' own wiring and overflowed it.
set block_margin 5.0
set part(west) [list [list $core_edge_inset $core_south [nm {$sram_block_west - $block_margin}] $lane_band]]
set tap_width 40.0
set part(east) [list [list [nm {$sram_block_east + $block_margin}] $core_south [nm {$core_east - $tap_width}] $lane_band]]
set part(tap) [list [list [nm {$core_east - $tap_width}] $core_south $core_east $lane_band]]
set part(column) [list [list [nm {$east_column_x + 0.54}] $strip_top $core_east $core_north]]
set part(midway) [list [list [nm {$sram_block_west + 80.0}] [nm {$sram_south_y + $sram_height + 1.08}] \
  [nm {$sram_block_west + 200.0}] [nm {$lane_band - 4.0}]]]
for {set lane 0} {$lane < 4} {incr lane} {
  set x [lindex $lane_origin($lane) 0]
  set part(band$lane) [list [list $x $lane_band [nm {$x + $lane_width}] $strip_top]]
}

# Registers by part, first match first
# The registers next to each partition's ports sit in the row band under it.
# The narrow registers one hop away from the ports, the coefficient
# registers of burst control and the corrector reset stay free, so that they
# land in the row band over the SRAM block, about half way along the hops
# that cross the die. The sample words of lanes 0 and 1 go to a box over the
# middle of the SRAM block, half way to the X corrector, and those of lanes 2
# and 3 keep to the east part. Free, the 1,024 sample registers piled up at
# the west edge of the east part and overflowed the global route there. The
# store stays free apart from its tap port registers, which sit
# in the east part beside the tap pins, and its output port registers in a
# strip along the east edge. eq_tap_out_ready arrives 285 ps into the cycle
# and enables those registers, so they stand within 40 um of its pin. The
# correctors keep to the east part
# under the partitions, and only the sample port registers take the east
# column.
set boundary {(sample_data|sample_valid|sample_swap|rev_valid|rev_pos|sum_valid|sum_data|slip_event)_hop}
set lane_inputs {lane_(cfg_valid|cfg_data|coef_valid|coef_dc|coef_gain|coef_skew|coef_swap|search_open|core_rst_n)}
set register_parts {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend register_parts "^(($boundary|$lane_inputs)\\\[$lane\\\]|u_lane_clock_mux$lane\\.)" band$lane
}
lappend register_parts \
  {^(cfg_valid|cfg_data|coef_swap|search_open|lane_reset)_hop} free \
  {^(sum_data|sum_valid|rev_pos|rev_valid|slip_event)_top} free \
  {^sample_(data|valid)_top\[[01]\]} midway \
  {^(u_burst\.lane_coef_(dc|gain|skew)|quad_rst_n)} free \
  {^u_store\.(eq_tap_out_|out_)} tap \
  {^u_store\.(eq_tap_|skid_first_|skid_second_|in_(data|onu|valid|ready)_q)} east \
  {^u_store\.} free \
  {^u_ahb\.(held_wdata|cmd_wdata|read_data_c|record_data_h)} free \
  {^(u_ahb\.|u_hclk_mux\.|u_core_reset_sync\.|u_burst\.|u_solver\.)} west \
  {^u_output\.eq_sample_} column \
  {^[a-z_]} east

# Give the unnamed logic the part of most of its neighbours
# Only registers keep their unit's name after synthesis. Each pass hands a
# cell the part that most cells on its nets already have, and nets of more
# than 32 pins take no part in the vote.
proc assign_parts {block rules passes} {
  set unnamed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {BLOCK CORE_WELLTAP ENDCAP}} { continue }
    if {[[$inst getMaster] getName] eq $::tap_master} { continue }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match _* $name] || ![regexp {\$_|\.|\[} $name]} {
      lappend unnamed $inst
      continue
    }
    foreach {pattern target} $rules {
      if {[regexp $pattern $name]} { set ::part_of($inst) $target; break }
    }
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set given {}
    set left {}
    foreach inst $unnamed {
      array unset votes
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        set pins [$net getITerms]
        if {[llength $pins] > 32} { continue }
        foreach pin $pins {
          set other [$pin getInst]
          if {[info exists ::part_of($other)]} { incr votes($::part_of($other)) }
        }
      }
      set best ""
      set most 0
      foreach {target count} [array get votes] {
        if {$count > $most} { set best $target; set most $count }
      }
      if {$best eq ""} { lappend left $inst } else { lappend given $inst $best }
    }
    foreach {inst target} $given { set ::part_of($inst) $target }
    set unnamed $left
    puts "place: pass $pass gave [expr {[llength $given] / 2}] unnamed cells a part, [llength $left] left"
  }
}
assign_parts $block $register_parts 12

# Keep the grant's ready decision in the west part
# mac_grant_valid joins the decision at its last gate, and the gates before it
# also read the store's registers in the east part. The vote gave some of them
# the east part, and the decision crossed the die twice (top_ls_4 and top_ls_5).
# The gates of its fan-in up to registers, ports and nets of more than 8 pins
# go with its register.
set cone {}
foreach inst [$block getInsts] {
  if {[string match {u_burst.mac_grant_ready*} [string map {\\ {}} [$inst getName]]]} { lappend cone $inst }
}
set frontier $cone
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 8} { continue }
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} { continue }
        set driver [$pin getInst]
        set master [$driver getMaster]
        if {[$master isSequential] || [$master getType] eq "BLOCK" || $driver in $cone} { continue }
        lappend cone $driver
        lappend next $driver
      }
    }
  }
  set frontier $next
}
foreach inst $cone { set part_of($inst) west }
puts "place: [llength $cone] cells of the grant's ready decision kept in the west part"

# Hold every part's cells in its region
# A region is closed to every cell outside it, so cells of no part go to the
# SRAM channels and the row band over the SRAM block.
foreach name [array names part] {
  set region [odb::dbRegion_create $block $name]
  foreach box $part($name) {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set held($name) 0
  set area($name) 0.0
  set region_of($name) $region
}
foreach {inst name} [array get part_of] {
  if {$name eq "free"} { continue }
  $region_of($name) addInst $inst
  incr held($name)
  set master [$inst getMaster]
  set area($name) [expr {$area($name) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
foreach name [lsort [array names part]] {
  puts [format "place: %-6s %6d cells, %7.0f um2" $name $held($name) $area($name)]
}

# Buffer the north ports in the rows over the partitions
source [file join $flow_root flow common port_buffers.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_north_ports $block $port_buffer
place_north_buffers $block

# Spread the cells
spread_cells $placement_seed -timing_driven -routability_driven -density $placement_density
save_top_stage 3_1_global_place

# Stitch the scan chains by location
set folder $results
file mkdir [file join $results reports]
source [file join $flow_root flow common scan_stitch.tcl]

# Buffer the other ports and keep every port buffer from the repairs
buffer_other_ports $block $port_buffer
move_output_buffers_to_pins $block 20.0

# Open the regions again
# Buffers that the repairs add belong to no region, and closed regions would
# leave them the channels alone. The cells keep their places.
foreach name [array names region_of] {
  foreach inst [$region_of($name) getRegionInsts] { $region_of($name) removeInst $inst }
  odb::dbRegion_destroy $region_of($name)
}

# Repair slew, capacitance and fan-out
estimate_parasitics -placement
repair_design

# Repair setup
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_top_stage place
save_top_stage 3_place
