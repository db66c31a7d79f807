# Hold repair of bacq_top

source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow common timing_report.tcl]
read_db [file join $results 5_cts.odb]
read_scenes
estimate_parasitics -placement

# Repair hold in every scene at once
report_hold_by_scene before
report_checks -path_delay min -group_path_count 5 -format end
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_hold_by_scene after
report_setup_by_scene after
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
set_mode func
estimate_parasitics -placement
report_top_stage hold
save_top_stage 5_hold
