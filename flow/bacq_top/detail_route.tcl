# Routing of bacq_top

source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow common timing_report.tcl]
read_db [file join $results 5_hold.odb]
read_timing
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
file mkdir [file join $results reports]

# Route globally with the floorplan's layer capacities
set_routing_layers -signal $top_min_layer-$top_top_layer -clock $top_min_layer-$top_top_layer
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $results reports 6_congestion.rpt] -congestion_iterations 150
estimate_parasitics -global_routing
report_top_stage global_route

# Repair antennas on the global routes
repair_antennas -ratio_margin 20

# Route in detail
detailed_route -output_drc [file join $results reports 6_route_drc.rpt] -verbose 1
set violations [route_violations]
puts "route: detailed route left $violations violations"

# Check antennas on the routed wires
set antennas [check_antennas -report_file [file join $results reports 6_antenna.rpt]]
puts "route: $antennas antenna violations"

save_top_stage 6_route
