# Routed slew and load ECO of bacq_top from an outside extraction
#
# The setup ECO repairs slew and load from the DEF's extraction of the routed
# ECO in functional mode, where scan_mode holds the top's scan_out gates at 0,
# so the timer gives their repeater chains no slew. On top_reset_1 a 48 um
# wire of 48 fF on the scan_out[0] chain, which crosses the die, left 0.51 ns
# at the next buffer against 0.32 ns in sign-off. This stage takes the DEF's
# extraction of the skew ECO's result in shift mode, where those chains
# switch, and sizes up the driver of each net that is over its limit there.
#
# A general repair of slew, load and long wires here buffered 459 nets across
# the store in a trial and cost its SRAM write paths 36 ps in functional mode,
# so only the drivers of the nets over their limits change.

source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow common timing_report.tcl]
read_db [file join $results 6_eco_skew.odb]
read_scenes shift
set_propagated_clock [all_clocks]
read_routed_parasitics shift $::env(TOP_SPEF)

# Collect the nets over their slew or load limit
proc nets_over_limits {} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    if {[lsearch -exact $nets [get_full_name $net]] < 0} {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}

# Give a buffer the strongest drive of its threshold
proc stronger_buffer {master} {
  if {[regexp {^BUF[^_]*_ASAP7_75t_(\w+)$} $master -> vt]} {
    return "BUFx12f_ASAP7_75t_$vt"
  }
  return ""
}

set nets [nets_over_limits]
puts "flow: [llength $nets] nets over their slew or load limit before the ECO"
report_setup_by_scene before
report_hold_by_scene before

# Size up each driver and route its nets again
use_extraction_rules [file join $platform_dir rcx_patterns.rules]
global_route -start_incremental
set sized 0
foreach name $nets {
  set net [get_nets $name]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set stronger [stronger_buffer $master]
    if {$stronger eq "" || $stronger eq $master} {
      puts "flow: $name driven by [get_full_name $inst] ($master) is left as it is"
      continue
    }
    replace_cell $inst $stronger
    puts "flow: [get_full_name $inst] $master to $stronger for $name"
    incr sized
  }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $results reports 6_eco_slew_drc.rpt] -verbose 1
puts "flow: slew ECO sized $sized drivers"
report_setup_by_scene after
report_hold_by_scene after
set violations [route_violations]
puts "route: slew ECO left $violations violations"
report_top_stage eco_slew
save_top_stage 6_eco_slew
