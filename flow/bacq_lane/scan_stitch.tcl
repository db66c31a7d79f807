# Lane partition scan stitching

source flow/plan.tcl
source flow/bacq_lane/config.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
set_thread_count 4
load_stage $folder global $sdc

source flow/common/scan_stitch.tcl

save_stage $folder scan_stitch
