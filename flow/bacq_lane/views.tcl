# Lane partition abstract for the top

source flow/plan.tcl
source flow/bacq_lane/config.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
set_thread_count 4
load_stage $folder place $sdc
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
