# Floorplan of bacq_top

source [file join [file dirname [info script]] config.tcl]

# Read the design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $lane_lef
read_verilog $netlist
link_design bacq_top
puts "floorplan: netlist $netlist, partition abstract $lane_lef"

# Stop on an abstract drawn for another outline
set lane_master [[ord::get_db] findMaster bacq_lane]
set abstract_size [list [nm {[$lane_master getWidth] / 1000.0}] [nm {[$lane_master getHeight] / 1000.0}]]
if {$abstract_size ne [list $lane_width $lane_height]} {
  error "partition abstract is [join $abstract_size { x }] um, the plan's outline is $lane_width x $lane_height um"
}

# Make the die, the rows and the tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_edge_inset $core_south [nm {$die_width - $core_edge_inset}] $core_north]
source [file join $platform_dir openRoad make_tracks.tcl]

# Place the partitions
set partitions [get_cells -filter "ref_name == bacq_lane"]
if {[llength $partitions] != 4} { error "expected 4 partitions, found [llength $partitions]" }
foreach cell $partitions {
  set name [get_full_name $cell]
  if {![regexp {u_lane(\d)} $name -> lane]} { error "partition $name has no lane number" }
  place_macro -macro_name $name -location $lane_origin($lane) -orientation R0 -exact
  puts "floorplan: $name at $lane_origin($lane) R0"
}

# Place the SRAMs
source [file join [file dirname [info script]] sram_place.tcl]
place_srams 13

# Cut the rows and place the taps
# Pieces narrower than the short-row limit are dropped with their taps,
# since a row between two macros that short gets no usable cells.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
  -row_min_width $short_row_limit

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Place the lane pins over the partitions' own
set pin_length [nm {4 * $m5_pitch}]
for {set lane 0} {$lane < 4} {incr lane} {
  set origin_x [lindex $lane_origin($lane) 0]
  set index 0
  foreach name $lane_north_pins {
    regsub {^(adc_data|lane_clk|lane_rst_n)} $name "\\1$lane" port
    place_pin -pin_name $port -layer $lane_pin_layer -pin_size [list 0.024 $pin_length] \
      -location [list [nm {$origin_x + [lane_north_pin_x $index]}] [nm {$die_height - $pin_length / 2}]]
    incr index
  }
}

# Place the clock and reset at the southwest corner
set corner_x [nm {$m5_offset + 62 * $m5_pitch}]
foreach port {core_clk core_rst_n} {
  place_pin -pin_name $port -layer $south_pin_layer -pin_size [list 0.024 $pin_length] \
    -location [list $corner_x [nm {$pin_length / 2}]]
  set corner_x [nm {$corner_x + 10 * $m5_pitch}]
}

# Constrain the other pins by edge
proc constrain_pins {pattern region} {
  lassign $region edge from to
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  if {$names eq {}} { error "no port matches $pattern" }
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
}
foreach {pattern region} [concat $east_regions $south_regions] {
  constrain_pins $pattern $region
}
constrain_pins {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} \
  {bottom 62.0 80.0}
for {set lane 0} {$lane < 4} {incr lane} {
  set chains {}
  for {set bit [expr {8 * $lane + 8}]} {$bit < 8 * $lane + 16} {incr bit} {
    lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set origin_x [lindex $lane_origin($lane) 0]
  lassign $lane_chain_pins from to
  constrain_pins $chains [list bottom [nm {$origin_x + $from}] [nm {$origin_x + $to}]]
}
place_pins -hor_layers $east_pin_layers -ver_layers $south_pin_layer

# Swap the flops for their scan twins
source [file join $flow_root flow common scan_swap.tcl]

# Save the floorplan
write_db [file join $results 2_floorplan.odb]
write_def [file join $results 2_floorplan.def]
puts "floorplan: saved to $results"
