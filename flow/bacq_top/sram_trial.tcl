# Routed trial of the south SRAM row

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] sram_place.tcl]
set trial_netlist [setting SRAM_TRIAL_NETLIST [file join $results sram_trial.v]]

# Read the design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_verilog $trial_netlist
link_design sram_trial
puts "sram trial: netlist $trial_netlist"

# Make the strip's south part, up to the north row
# SRAM_TRIAL_UPRIGHT=1 leaves the SRAMs unturned, in a die tall enough for
# them, as the contrast to the turned row.
set upright [setting SRAM_TRIAL_UPRIGHT 0]
if {$upright} {
  set sram_orient(south) R0
  set sram_north_y [nm {$core_south + 320 * $row_height}]
}
set trial_height [nm {$sram_north_y + $core_south}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $trial_height] \
  -core_area [list $core_side $core_south [nm {$die_width - $core_side}] $sram_north_y]
source [file join $platform_dir openRoad make_tracks.tcl]
place_srams 7

# Cut the rows, place the taps and build the grid
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
  -row_min_width $short_row_limit
source [file join [file dirname [info script]] pdn.tcl]
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.192} -location [list [nm {$m5_offset + 62 * $m5_pitch}] 0.096]

# Place the channel cells
global_placement -density $placement_density
detailed_placement
check_placement -verbose

# Route
set_routing_layers -signal $top_min_layer-$top_top_layer -clock $top_min_layer-$top_top_layer
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file [file join $results sram_trial.guide]
set drc_file [file join $results sram_trial_drc.rpt]
file delete $drc_file
detailed_route -output_drc $drc_file -verbose 1

# Save the routed row
write_db [file join $results sram_trial.odb]
write_def [file join $results sram_trial.def]

# Count the router's violations
if {![file exists $drc_file]} { error "sram trial: the router wrote no violation report" }
set handle [open $drc_file]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "sram trial: $violations router violations with the SRAMs $sram_orient(south), listed in $drc_file"
