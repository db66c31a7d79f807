# Lane partition routing

source flow/plan.tcl
source flow/bacq_lane/config.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/timing_report.tcl
set_thread_count 4
load_stage $folder hold $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_wire_rc -clock -layer M5

# Route globally on M2 to M6
# The M6 obstruction over the southern strip, made with the grid, keeps the
# lane's own signals out of the band that the top routes through.
set_routing_layers -signal M2-$lane_top_layer -clock M2-$lane_top_layer
global_route -congestion_report_file $folder/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage $folder global_route

# Route in detail
detailed_route -output_drc $folder/reports/route_drc.rpt -verbose 1
set violations [route_violations]
puts "flow: route left $violations violations"

# Check antennas on the routed wires
set antennas [check_antennas -report_file $folder/reports/route_antenna.rpt]
puts "flow: route $antennas antenna violations"

save_stage $folder route
