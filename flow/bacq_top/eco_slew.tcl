# Routed slew and load ECO of bacq_top from an outside extraction
#
# The setup ECO repairs slew and load from the DEF's extraction of the routed
# ECO in functional mode, where scan_mode holds the top's scan_out gates at 0,
# so the timer gives their repeater chains no slew. On top_reset_1 a 48 um
# wire of 48 fF on the scan_out[0] chain, which crosses the die, left 0.51 ns
# at the next buffer against 0.32 ns in sign-off. This stage takes the DEF's
# extraction of the threshold ECO's result in shift mode, where those chains
# switch, repairs what is over its limit there, and routes the touched nets
# again.

source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow common timing_report.tcl]
read_db [file join $results 6_eco_vt.odb]
read_scenes shift
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# Report the limits as routed
puts "flow: slew and load before the ECO"
report_check_types -max_slew -max_capacitance -violators
report_setup_by_scene before
report_hold_by_scene before

# Repair slew and load, and route the touched nets again
use_extraction_rules [file join $platform_dir rcx_patterns.rules]
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $results reports 6_eco_slew_drc.rpt] -verbose 1
report_setup_by_scene after
report_hold_by_scene after
set violations [route_violations]
puts "route: slew ECO left $violations violations"
report_top_stage eco_slew
save_top_stage 6_eco_slew
