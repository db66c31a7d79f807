# Lane partition views for the top

source flow/plan.tcl
source flow/bacq_lane/config.tcl
source flow/common/kit.tcl
set_thread_count 4
read_db $folder/place.odb
file mkdir $folder/views

# Write the abstract with every used layer closed
set lef $folder/views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# Open M6 over the southern strip
# The top routes its east-bound nets on M6 there, between the partition's M6
# supply straps, which stay in the abstract as pin shapes.
set handle [open $lef]
set text [read $handle]
close $handle
set closed [format "LAYER M6 ;\n     RECT  0 0 %s %s ;" $lane_width $lane_height]
set opened [format "LAYER M6 ;\n     RECT  0 %s %s %s ;" $lane_m6_free $lane_width $lane_height]
if {[string first $closed $text] < 0} {
  error "views: no whole-die M6 obstruction in $lef"
}
set handle [open $lef w]
puts -nonewline $handle [string map [list $closed $opened] $text]
close $handle
puts "flow: wrote $lef with M6 open below $lane_m6_free um"

# Copy the constraints without the port drivers
# The timing model would count the driving cell into every arc from an input,
# which the top then adds a second time.
set handle [open $sdc]
set lines [split [read $handle] "\n"]
close $handle
set view_sdc $folder/views/${design}_view.sdc
set handle [open $view_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" $line]} {
    puts $handle $line
  }
}
close $handle

# Write the SS timing view
# The clocks are still ideal at this stage, so the view carries no tree
# latency until it is written again from the routed partition.
read_sdc $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set lib $folder/views/${design}_ss.lib
write_timing_model -library_name ${design}_ss -cell_name $design $lib
puts "flow: wrote $lib"
