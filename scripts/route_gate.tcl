# Routed level gate

# Reads a routed database, times it from extracted wires at SS and FF in both
# modes, and prints one line per item for scripts/route_gate.py to judge.

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow common hooks.tcl]

proc say {text} { puts "route_gate: $text" }

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    say "error $name is not set"
    exit 1
  }
  return $::env($name)
}

# List one corner's cell libraries of every threshold
proc kit_libraries {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set found [lsort [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $found]} {
        say "error no $group $vt Liberty at $corner"
        exit 1
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# Read the routed database and the views of one mode
# A partition's views differ in their arcs from mode to mode, and a session
# links each block to one view, so every mode is timed in a session of its own.
read_db [setting GATE_DB]
set block [ord::get_db_block]
set mode [setting GATE_MODE]
set read {}
foreach corner {SS FF} {
  set extra_name GATE_LIBS_$corner
  set extra [expr {[info exists ::env($extra_name)] ? $::env($extra_name) : ""}]
  set libraries [concat [kit_libraries $corner] $extra]
  foreach file $libraries {
    if {![file readable $file]} {
      say "error cannot read $file"
      exit 1
    }
    if {$file ni $read} {
      read_liberty $file
      lappend read $file
    }
  }
  set scene_libraries($corner) $libraries
}

# Read the constraints, counting the objects that match nothing
# scripts/route_gate.py counts the warnings between the two marks.
set ::clock_tree_built 1
say "reading $mode constraints"
read_sdc -mode $mode [setting GATE_SDC]
say "read $mode constraints"
foreach corner {SS FF} {
  define_scene [string tolower $corner]_$mode -mode $mode -liberty $scene_libraries($corner)
}
source $platform/setRC.tcl
# Read the parasitics that scripts/extract_spef.tcl wrote from the DEF
set extracted [expr {![catch {read_spef [setting GATE_SPEF]} message]}]
if {!$extracted} {
  say "error the parasitics could not be read: $message"
}

# Read the constraints again over the parasitics
# The port budgets count from the register whose clock arrives at the mean,
# which the constraints pick as they are read. Sign-off reads them after its
# parasitics, and on top_ls_1 the register picked before them lay 16 ps early,
# so the gate passed port paths that sign-off failed by 13 ps.
if {$extracted} {
  read_sdc -mode $mode [setting GATE_SDC]
}

# Count the unconstrained endpoints
set folder [setting GATE_FOLDER]
file mkdir $folder
set file $folder/unconstrained_$mode.rpt
check_setup -verbose -unconstrained_endpoints > $file
set handle [open $file]
set endpoints 0
set unread 0
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} { continue }
  # Inputs that the design never reads end nothing, and count apart.
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
    incr unread
    continue
  }
  say "endpoint $mode $name"
  incr endpoints
}
close $handle
say "unread inputs $mode $unread"
say "unconstrained $mode $endpoints"

# Report the worst slacks of every scene
if {$extracted} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    say [format "slack %s setup %.1f hold %.1f" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}

# Count macros that are not fixed, leave the core or overlap
set core [$block getCoreArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    say "macro [$inst getName] is [$inst getPlacementStatus]"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    say "macro [$inst getName] leaves the core"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      say "macro [$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
  lappend macros $inst
}
say "macros [llength $macros] illegal $illegal"

# Count supply pins left open and grid parts cut off
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
    if {[$iterm getNet] eq "NULL"} { incr open_supply }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    say "supply grid $net is not connected: $message"
    incr open_supply
  }
}
say "open supply $open_supply"

# Count signal nets without wires and wiring faults
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} {
    if {$unrouted < 10} { say "net [$net getName] has no wire" }
    incr unrouted
  }
}
say "unrouted $unrouted"
say "wiring faults [wiring_faults]"
say "done"
