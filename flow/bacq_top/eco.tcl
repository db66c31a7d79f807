# Routed ECO of bacq_top, one mode a session

source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow common timing_report.tcl]
set mode $::env(TOP_MODE)
set stages [dict create shift {6_route 6_eco_shift} func {6_eco_shift 6_eco}]
lassign [dict get $stages $mode] from to
read_db [file join $results $from.odb]
read_scenes $mode
set_propagated_clock [all_clocks]
use_extraction_rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
report_hold_by_scene routed
report_setup_by_scene routed

# Keep the shift repair off the reset gate of mac_grant_ready
if {$mode eq "shift"} {
  set kept [get_nets [reset_gate_nets]]
  set_dont_touch $kept
}

# Repair what the wires broke
# The shift session comes first and mends hold alone, without resizing or
# slew repair: it cannot see functional setup, and in one run it swapped the
# buffers of a functional path across the die to smaller, slower ones. The
# functional session then repairs setup and hold with both in view. Every
# round is timed from a full extraction.
repair_routed $mode $eco_hold_margin [file join $results reports 6_eco_${mode}_drc.rpt]
report_hold_by_scene eco
report_setup_by_scene eco

if {$mode eq "shift"} {
  unset_dont_touch $kept
}

# Count the router's violations and antennas
set violations [route_violations]
puts "route: eco $mode left $violations violations"
set antennas [check_antennas -report_file [file join $results reports 6_eco_${mode}_antenna.rpt]]
puts "route: eco $mode $antennas antenna violations"
report_top_stage eco_$mode
save_top_stage $to
