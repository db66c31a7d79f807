# Global route of bacq_top

source [file join [file dirname [info script]] config.tcl]
read_db [file join $results 3_place.odb]
read_timing

# Set the layers and their capacity
set_routing_layers -signal $top_min_layer-$top_top_layer -clock $top_min_layer-$top_top_layer
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and keep the guides
set congestion_file [file join $results 4_congestion.rpt]
file delete $congestion_file
global_route -guide_file [file join $results 4_route.guide] -congestion_report_file $congestion_file -congestion_iterations 150 -verbose -allow_congestion

# Time the routed wires
estimate_parasitics -global_routing
report_top_stage global_route

# Save the route
write_db [file join $results 4_route.odb]
write_def [file join $results 4_route.def]
puts "route: saved to $results"

# Count the gcells over their adjusted capacity
set overflow 0
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  set overflow [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts "route: $overflow gcells over capacity"
