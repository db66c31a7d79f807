# Lane partition views for the top

source flow/plan.tcl
source flow/bacq_lane/config.tcl
set corner $::env(LANE_CORNER)
set mode $::env(LANE_MODE)
set kit_corners [string toupper $corner]
source flow/common/kit.tcl
set_thread_count 4
read_db $folder/final.odb
file mkdir $folder/views

# Copy the constraints without the port drivers
# The timing model would count the driving cell into every arc from an input,
# which the top then adds a second time.
set mode_sdc [dict get [dict create func $sdc shift $shift_sdc] $mode]
set handle [open $mode_sdc]
set lines [split [read $handle] "\n"]
close $handle
set view_sdc $folder/views/${design}_${mode}_view.sdc
set handle [open $view_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" $line]} {
    puts $handle $line
  }
}
close $handle

# Time the routed lane from the DEF's extraction
# The router's own extraction reads long nets low, and the clock tree with
# them, so the views take the parasitics that scripts/extract_spef.tcl wrote
# from the final DEF, as the top's routed stages and sign-off do. The clocks
# are propagated through the built trees, so each view carries the tree's
# insertion delay.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $folder/final.spef

# Write the timing view of this corner and mode
# The functional view keeps the plain names the top's configuration reads.
set stem [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set lib $folder/views/$stem.lib
write_timing_model -library_name $stem -cell_name $design $lib
puts "flow: wrote $lib"

# Record the clock latency of each core_clk chain head at SS
# A view folds the early latency of the register that a scan_in pin reaches
# into the pin's setup arcs. The top bounds scan_in with -ignore_clock_latency,
# so its repair sessions add these latencies back, as flat timing sees them.
if {$corner eq "ss" && $mode eq "func"} {
  set heads $folder/views/${design}_scan_heads.tcl
  set handle [open $heads w]
  puts $handle "# Chain head latencies at SS, written by flow/bacq_lane/views.tcl"
  foreach port [get_ports scan_in*] {
    set latency 0.0
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
      if {[get_full_name [get_property $path endpoint_clock]] ne "core_clk"} { continue }
      set inst [get_cells -of_objects [get_property $path endpoint]]
      set arrival [get_property [get_pins [get_full_name $inst]/CLK] arrival_min_rise]
      if {$arrival > $latency} { set latency $arrival }
    }
    puts $handle [format "dict set lane_scan_latency {%s} %.1f" [get_full_name $port] $latency]
  }
  close $handle
  puts "flow: wrote $heads"
}

# Write the abstract once, from the SS functional session
if {$corner eq "ss" && $mode eq "func"} {
  # Close every used layer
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
}
