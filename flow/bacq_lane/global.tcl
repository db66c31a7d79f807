# Lane partition global placement

source flow/plan.tcl
source flow/bacq_lane/config.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
set_thread_count 4
load_stage $folder scan_swap $sdc

# Measure the utilization of cells and taps
set block [ord::get_db_block]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set core_size [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_size}]
puts [format "flow: utilization %.1f%% of the core, limit %.1f%%" $utilization $max_utilization]

# Place for timing and routability
# The target density must stay above the utilization, so a netlist that
# overfills the outline is still placed and its timing read.
set density [expr {max($place_density, $utilization / 100.0 + 0.04)}]
puts [format "flow: placement density %.2f" $density]
global_placement -timing_driven -routability_driven -density $density

save_stage $folder global
