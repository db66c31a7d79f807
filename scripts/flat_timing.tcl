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
  # One SDC or several, read in order
  set sdc {}
  foreach path [setting FLAT_SDC_[string toupper $mode]] {
    if {![file readable $path]} {
      fail "FLAT_SDC_[string toupper $mode] names $path, which cannot be read"
    }
    lappend sdc $path
  }

  say "reading the kit at $corner"
  read_kit_lef [list $::platform/lef/fakeram_256x128.lef]
  read_kit_liberty $corner

  say "linking $top_netlist with $lane_netlist"
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design -hier bacq_top

  # Read the SDC with its port budgets on the clock edge
  # In a flat session the SDC would count the budgets from the mean arrival
  # over every register of the hierarchy, the partitions' too, while the top's
  # sign-off counts them from the top's own registers. The tree is therefore
  # marked as not built here, and the budgets are restated against the top's
  # registers once the parasitics are read.
  set propagated [expr {![info exists ::env(FLAT_IDEAL_CLOCKS)] || $::env(FLAT_IDEAL_CLOCKS) ne "1"}]
  set ::clock_tree_built 0
  foreach path $sdc {
    say "reading $path"
    read_sdc $path
  }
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

  if {$propagated} {
    restate_port_budgets
    set ::clock_tree_built 1
  }
}

# Name the clocks that reach a pin in the mode's case analysis
proc pin_clocks {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# Collect the latency midpoints of one clock's rising-edge registers
# all_registers ignores case analysis, so a register counts only where the
# clock still reaches its pin. Clock gates and macros (the SRAMs among them)
# are no sinks.
proc register_latencies {clock skip} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $skip} continue
    if {[pin_clocks $pin] ne [list $clock]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    dict set found $name [list $pin [expr {($early + $late) / 2.0}]]
  }
  return $found
}

proc mean_latency {latencies} {
  set sum 0.0
  dict for {name entry} $latencies {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  expr {$sum / [dict size $latencies]}
}

# Read back the constraints that the session holds
proc written_constraints {} {
  close [file tempfile written flat_budgets.sdc]
  write_sdc $written
  set handle [open $written]
  set lines [split [read $handle] "\n"]
  close $handle
  file delete $written
  return $lines
}

# Restate the port budgets against the top's own registers
# Each clock's budgets count from the top register nearest the mean arrival
# of the top's registers, as at the top's sign-off, where the partitions are
# views. The lane clocks keep their budgets at the pin, because the ADC data
# sheet counts from the forwarded clock.
proc restate_port_budgets {} {
  set lines [written_constraints]
  set restated {}

  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {[string match lane_clk* $clock]} continue

    # Pick the reference register
    set top [register_latencies $clock $::lane_instances]
    if {![dict size $top]} {
      fail "$clock reaches no register of the top"
    }
    set mean [mean_latency $top]
    set ranked {}
    dict for {name entry} $top {
      lappend ranked [list [expr {abs([lindex $entry 1] - $mean)}] $name]
    }
    set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    lassign [dict get $top $chosen] reference latency
    set whole [register_latencies $clock {}]
    say [format "%s budgets from %s at %.1f ps, top mean %.1f ps over %d registers, whole hierarchy %.1f ps over %d" \
      $clock $chosen $latency $mean [dict size $top] [mean_latency $whole] [dict size $whole]]

    # Collect the budgets of this clock as read
    set budgets {}
    foreach line $lines {
      if {![regexp {^set_(input|output)_delay } $line -> kind]} continue
      if {[string first "-clock \[get_clocks {$clock}\]" $line] < 0} continue
      set at [string first " \[get_ports " $line]
      if {$at < 0 || [string first -reference_pin $line] >= 0} {
        fail "cannot restate the budget '$line'"
      }
      lappend budgets [list $kind [string range $line 0 [expr {$at - 1}]] [string range $line [expr {$at + 1}] end]]
    }
    if {![llength $budgets]} {
      fail "no port budget on $clock to restate"
    }

    # Drop the budgets at the edge, then set them again from the reference
    # Every budget of a port and clock goes before any is set again, because
    # unsetting one also drops the others of its clock.
    set clock_object [get_clocks $clock]
    set dropped {}
    foreach budget $budgets {
      lassign $budget kind command ports
      if {[dict exists $dropped $kind,$ports]} continue
      dict set dropped $kind,$ports 1
      unset_${kind}_delay -clock $clock_object [eval list $ports]
    }
    foreach budget $budgets {
      lassign $budget kind command ports
      {*}[eval list $command] -reference_pin $reference [eval list $ports]
    }
    dict set restated $clock [llength $budgets]
  }

  # Check that every budget now counts from its reference
  set lines [written_constraints]
  dict for {clock count} $restated {
    set from_reference 0
    foreach line $lines {
      if {![regexp {^set_(input|output)_delay } $line]} continue
      if {[string first "-clock \[get_clocks {$clock}\]" $line] < 0} continue
      if {[string first -reference_pin $line] < 0} {
        fail "$clock keeps a budget at the clock edge: $line"
      }
      incr from_reference
    }
    if {$from_reference < $count} {
      fail "$clock has $from_reference port budgets after restating $count"
    }
    say "$clock restated $count port budgets"
  }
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
