# Lane partition global placement

source flow/plan.tcl
source flow/bacq_lane/config.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
set_thread_count 4
load_stage $folder scan_swap $sdc

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

save_stage $folder global
