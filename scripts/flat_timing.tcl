# Flat timing across the hierarchy

set platform $::env(FLOW_HOME)/platforms/asap7
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}

proc say {text} { puts "flat_timing: $text" }

proc fail {text} {
  say "FAIL, $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    fail "$name names $path, which cannot be read"
  }
  return $path
}

# Read the kit's LEF, with the SRAM and the partition abstracts
proc read_kit_lef {extra} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $extra {
    read_lef $lef
  }
}

# Read the Liberty of every threshold at one corner
# The FF corner has two SIMPLE RVT files, so the older one is taken, which
# matches the release of the other groups.
proc read_kit_liberty {corner} {
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set files [lsort [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $files]} {
        fail "no $group $vt Liberty at corner $corner"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $::platform/lib/NLDM/fakeram_256x128.lib
}

# Write a placed level's netlist and estimated parasitics
# Until the routed levels and their extracted SPEF exist, this stands in for
# them, so that the flat run can be tried on a placed database.
if {[info exists ::env(FLAT_ESTIMATE_DB)] && $::env(FLAT_ESTIMATE_DB) ne ""} {
  set database [input_file FLAT_ESTIMATE_DB]
  set output [setting FLAT_ESTIMATE_OUT]
  read_kit_liberty SS
  read_db $database
  source $platform/setRC.tcl
  say "estimating parasitics of $database"
  estimate_parasitics -placement -spef_file $output.spef
  write_verilog $output.v
  say "wrote $output.v and $output.spef"
  exit 0
}

# Load the flat design at one mode and corner
# Callers that only need the loaded design set flat_load_only and source this
# file, which then returns after the procedures below.
proc load_flat_design {mode corner} {
  set lane_netlist [input_file FLAT_LANE_NETLIST]
  set top_netlist [input_file FLAT_TOP_NETLIST]
  set lane_spef [input_file FLAT_LANE_SPEF_$corner]
  set top_spef [input_file FLAT_TOP_SPEF_$corner]
  set sdc [input_file FLAT_SDC_[string toupper $mode]]

  say "reading the kit at $corner"
  read_kit_lef [list $::platform/lef/fakeram_256x128.lef]
  read_kit_liberty $corner

  say "linking $top_netlist with $lane_netlist"
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design -hier bacq_top

  # Propagate the clocks once a tree is built
  # The port budgets of the SDC count from the mean arrival only when the
  # tree is marked as built before the SDC is read.
  set propagated [expr {![info exists ::env(FLAT_IDEAL_CLOCKS)] || $::env(FLAT_IDEAL_CLOCKS) ne "1"}]
  set ::clock_tree_built $propagated
  say "reading $sdc"
  read_sdc $sdc
  source $::platform/setRC.tcl
  if {$propagated} {
    set_propagated_clock [all_clocks]
  } else {
    say "clocks are ideal (FLAT_IDEAL_CLOCKS=1)"
  }

  foreach instance $::lane_instances {
    say "reading $lane_spef into $instance"
    read_spef -path $instance $lane_spef
  }
  say "reading $top_spef"
  read_spef $top_spef
}

if {[info exists flat_load_only]} {
  return
}

# Time one mode at one corner
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set report [setting FLAT_REPORT]
load_flat_design $mode $corner

# Report the worst paths
say "timing $mode at $corner"
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# Count the loaded nets that no SPEF annotates
# Unused inputs, open outputs and tie cells carry no timing, so they are
# left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach name [split $annotation "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[string first / $name] >= 0} {
    set driver [get_pins -quiet $name]
  } else {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    fail "cannot find the unannotated driver $name"
  }
  if {[string first / $name] >= 0 && [string match TIE* [get_property [get_property $driver instance] ref_name]]} continue
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  lappend bare $name
}
say "[llength $bare] loaded drivers without parasitics"
if {[llength $bare]} {
  fail "no parasitics on [lrange $bare 0 9]"
}

# Judge setup and hold
set misses 0
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {$worst eq "" || ![string is double -strict $worst]} {
    fail "no $check slack at $mode $corner"
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "pass"}]
  if {$worst < 0} {
    incr misses
  }
  say [format "%-4s %-5s %-5s WNS %9.1f ps  TNS %11.1f ps  %s" $mode $corner $check $worst $total $verdict]
}
say "paths in $report"
exit [expr {$misses > 0}]
