# Fill and final database of bacq_top

source [file join [file dirname [info script]] config.tcl]
read_db [file join $results 6_eco_slew.odb]
read_timing
source [file join $flow_root flow common port_buffers.tcl]
set block [ord::get_db_block]
file mkdir [file join $results reports]

# Fill the rows, widest cells first, and tie every supply pin. Decaps go
# where they fit and the fillers close the rest: with the fillers alone the
# top's empty rows took 1.8 million two-site cells, which more than doubled
# the routed database and every later step's load time and memory.
set decap_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*}
filler_placement [concat $decap_masters $filler_masters]
global_connect
check_placement

# Check the rules and the wiring
set report [file join $results reports final_drc.rpt]
drt::check_drc -output_file $report
set handle [open $report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
set faults [wiring_faults]
set unbuffered [llength [unbuffered_ports]]
puts "finish: $violations rule violations, $faults wiring faults, $unbuffered ports without a buffer"

# Write the final database, DEF and netlist
write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog [file join $results final.v]
puts "finish: saved final.odb, final.def and final.v to $results"
if {$violations > 0 || $faults > 0 || $unbuffered > 0} {
  error "finish: the final layout has $violations rule violations, $faults wiring faults and $unbuffered ports without a buffer"
}
