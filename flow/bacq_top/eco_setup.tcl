# Routed setup ECO of bacq_top from an outside extraction

source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow common timing_report.tcl]
read_db [file join $results 6_eco.odb]
read_scenes func
set_propagated_clock [all_clocks]

# Time the routed top from the DEF's extraction
# The router's own extraction reads long nets at a fraction of their
# capacitance, so setup is judged from the parasitics that
# scripts/extract_spef.tcl wrote, as sign-off's are.
read_spef $::env(TOP_SPEF)

# Keep the port budgets that the constraints took before the parasitics
# With the routed budgets this repair buffered the eq_tap_in_data paths into
# the store's crowded input rows, and the router left 103 violations there on
# top_ls_2. The threshold ECO that follows reads the routed budgets, and its
# swaps move no wire.
report_setup_by_scene extracted
report_hold_by_scene extracted
report_checks -path_delay max -group_path_count 10 -format end

# Repair slew, load and setup, and route the touched nets again
# The routed ECO judged slew and load by the router's extraction too, and on
# top_rtl_1 it left long nets such as scan_mode's and the partitions'
# scan_out nets far over their slew limit (sign-off read 3.6 ns at a top
# scan_out gate), so the design rules are repaired here as well.
use_extraction_rules [file join $platform_dir rcx_patterns.rules]
global_route -start_incremental
repair_design
set worst [worst_slack -max -scene ss_func]
if {$worst < $eco_setup_margin} {
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  # Size again where the hold buffers took setup slack
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
} else {
  puts "route: setup ECO has no setup to repair"
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $results reports 6_eco_setup_drc.rpt] -verbose 1
report_setup_by_scene repaired
report_hold_by_scene repaired
set violations [route_violations]
puts "route: setup ECO left $violations violations"
report_top_stage eco_setup
save_top_stage 6_eco_setup
