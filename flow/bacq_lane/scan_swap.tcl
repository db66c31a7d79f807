# Lane partition scan swap

source flow/plan.tcl
source flow/bacq_lane/config.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
set_thread_count 4
load_stage $folder grid $sdc

source flow/common/scan_swap.tcl

save_stage $folder scan_swap
