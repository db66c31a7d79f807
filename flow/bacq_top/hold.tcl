# Hold repair of bacq_top, one mode a session

source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow common timing_report.tcl]
set mode $::env(TOP_MODE)
set stages [dict create shift {5_cts 5_hold_shift} func {5_hold_shift 5_hold}]
lassign [dict get $stages $mode] from to
read_db [file join $results $from.odb]
read_scenes $mode
estimate_parasitics -placement

# Repair hold at SS and FF at once
# Shift comes first, without shrinking cells, so that the functional session
# sees and keeps its own setup. It keeps off the reset gate of mac_grant_ready.
report_hold_by_scene before
if {$mode eq "shift"} {
  set kept [get_nets [reset_gate_nets]]
  set_dont_touch $kept
  repair_timing -hold -hold_margin $hold_margin -skip_size_down
  unset_dont_touch $kept
} else {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

report_hold_by_scene after
report_setup_by_scene after
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
report_top_stage hold_$mode
save_top_stage $to
