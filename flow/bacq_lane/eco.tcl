# Lane partition routed ECO

source flow/plan.tcl
source flow/bacq_lane/config.tcl
set kit_corners {SS FF}
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/timing_report.tcl
set_thread_count 4

# Time the routed lane from extracted wires
set modes [dict create func $sdc shift $shift_sdc]
load_scenes $folder route $modes $kit_corners
use_extraction_rules $platform/rcx_patterns.rules
extract_for_timing $platform/rcx_patterns.rules
report_hold_by_scene routed
report_setup_by_scene routed

# Measure the slew in hand with the scan enables free
# The timer gives a net held by case analysis no slew, but sign-off checks
# the scan_en and scan_mode trees as well.
proc free_scan_enables {modes} {
  dict for {mode file} $modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
}
proc read_modes {modes} {
  dict for {mode file} $modes {
    read_sdc -mode $mode $file
  }
}
free_scan_enables $modes
set slew_in_hand [sta::max_slew_check_slack_limit]
puts [format "flow: eco %.1f%% of the tightest slew limit in hand" [expr {100 * $slew_in_hand}]]
set slew_short [expr {$slew_in_hand < $eco_slew_margin / 100.0}]
read_modes $modes

# Repair what the wires broke, if anything
# Setup is judged at SS and hold in every scene. The touched nets are routed
# again incrementally, so the rest of the wiring stays.
set setup_worst [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {worst_slack -max -scene [$scene name]}]]
set hold_worst [tcl::mathfunc::min {*}[lmap scene [sta::scenes] {worst_slack -min -scene [$scene name]}]]
if {$setup_worst < 0 || $hold_worst < 0 || $slew_short} {
  global_route -start_incremental
  if {$slew_short} {
    free_scan_enables $modes
    repair_design -slew_margin $eco_slew_margin
    read_modes $modes
  }
  if {$setup_worst < 0} {
    repair_timing -setup -skip_pin_swap
  }
  if {$hold_worst < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $folder/reports/eco_drc.rpt -verbose 1
  extract_for_timing $platform/rcx_patterns.rules
  report_hold_by_scene eco
  report_setup_by_scene eco
  free_scan_enables $modes
  puts [format "flow: eco %.1f%% of the tightest slew limit in hand after repair" [expr {100 * [sta::max_slew_check_slack_limit]}]]
  read_modes $modes
} else {
  puts "flow: eco nothing to repair"
}

# Count the router's violations and antennas
set violations [route_violations]
puts "flow: eco $violations routing violations"
set antennas [check_antennas -report_file $folder/reports/eco_antenna.rpt]
puts "flow: eco $antennas antenna violations"

save_stage $folder eco
