# Lane partition fill and final database

source flow/plan.tcl
source flow/bacq_lane/config.tcl
source flow/common/kit.tcl
source flow/common/port_buffers.tcl
set_thread_count 4
read_db $folder/eco.odb
read_sdc $sdc
set block [ord::get_db_block]

# Fill the rows and tie every supply pin
filler_placement $filler_masters
global_connect
check_placement

# Drop the M6 keep-out
# It only steered the router. Left in, every M6 strap through the southern
# strip reads as a short against it.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $lane_top_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Check the rules and the wiring
drt::check_drc -output_file $folder/reports/final_drc.rpt
set handle [open $folder/reports/final_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set faults [wiring_faults]
set unbuffered [llength [unbuffered_ports]]
puts "flow: final $violations rule violations, $faults wiring faults, $unbuffered ports without a buffer"

# Write the final database, DEF and netlist
write_db $folder/final.odb
write_def $folder/final.def
write_verilog $folder/final.v
puts "flow: saved $folder/final.odb, final.def and final.v"
if {$violations > 0 || $faults > 0 || $unbuffered > 0} {
  error "finish: the final layout has $violations rule violations, $faults wiring faults and $unbuffered ports without a buffer"
}
