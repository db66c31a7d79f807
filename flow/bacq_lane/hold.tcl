# Lane partition hold repair

source flow/plan.tcl
source flow/bacq_lane/config.tcl
set kit_corners {SS FF}
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/timing_report.tcl
source flow/common/clock_report.tcl
set_thread_count 4

# Time both modes at SS and FF
load_scenes $folder cts [dict create func $sdc shift $shift_sdc] $kit_corners
estimate_parasitics -placement

report_hold_by_scene before

# Repair hold in every scene at once
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_hold_by_scene after
set_mode func
report_stage $folder hold
save_stage $folder hold
