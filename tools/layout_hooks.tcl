# laypnr commands of the layout flow
# tools.mk passes this file to every layout session as LAYOUT_HOOKS, and
# flow/common/hooks.tcl reads it. The flow's scripts call these procedures
# wherever they need a command or option that OpenROAD lacks.

# Count the router's violations
proc route_violations {} {
  return [detailed_route -check_only]
}

# Count open or unrouted wiring
proc wiring_faults {} {
  return [check_wiring]
}

# Extract with the kit's rules
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Build a clock tree within a skew bound
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis -max_skew $max_skew {*}$args
}

# Spread the cells from a given seed
proc spread_cells {seed args} {
  global_placement {*}$args -random_seed $seed
}

# Repair a routed top in one mode
# The shift session mends hold alone, by buffers, since it cannot see
# functional setup. Every round is timed from a full extraction.
proc repair_routed {mode hold_margin drc_report} {
  set options [list -hold_margin $hold_margin -setup_margin 0 -extract_args {-exact}]
  if {$mode eq "shift"} {
    lappend options -skip_design -hold_args {-skip_size_down} -repair_args {-sequence {size}}
  }
  repair_routed_timing -rounds 3 {*}$options -route_args [list -output_drc $drc_report]
}
