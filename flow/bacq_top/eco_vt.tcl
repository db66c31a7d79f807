# Routed threshold ECO of bacq_top, one mode a session
#
# The setup ECO sizes and buffers by the worst end, and can stop a few
# picoseconds short on paths behind a worse one. This stage takes every cell
# on the paths that still end within eco_vt_margin of their setup limit at
# SS, from the DEF's extraction of the setup ECO's result, and swaps it for
# its SLVT twin. A twin has the same outline and pins, so no cell moves and
# no wire changes: the extraction stays valid, and the GDS changes only in the
# cells' implant layers.
#
# The functional session swaps and saves. The shift session then reads the
# result and fails the stage if any scene misses hold, since faster cells
# can take hold margin from shift paths that share them.

source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow common timing_report.tcl]

# The setup ECO left two store paths 1.3 ps short by the DEF's extraction
# (sign-off read 1.0 ps), behind tap port paths that it judged out of reach.
# Cells on every path within this margin take their SLVT twins.
set eco_vt_margin 5
set eco_vt_rounds 4
set eco_vt_recover_slack 40
set eco_vt_share 27.0
set mode $::env(TOP_MODE)
set from [expr {$mode eq "func" ? "6_eco_setup" : "6_eco_vt"}]
read_db [file join $results $from.odb]
read_scenes $mode
set_propagated_clock [all_clocks]
read_routed_parasitics $mode $::env(TOP_SPEF)
report_setup_by_scene before
report_hold_by_scene before

if {$mode eq "func"} {
  set swapped [swap_near_paths $eco_vt_margin $eco_vt_rounds]
  puts "flow: threshold ECO swapped $swapped cells"

  # Take SLVT cells back to LVT where slack allows
  # Placement and the tree's repairs swap thresholds freely and leave more
  # SLVT cells at the top than the 28% share. Cells whose output keeps
  # eco_vt_recover_slack at SS go back to their LVT twins, most slack first,
  # until the share is met; cells on paths that then end within eco_vt_margin
  # take SLVT again. Cells on a clock net or driving a clock pin keep theirs.
  set block [ord::get_db_block]
  set logic 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] getType] eq "BLOCK"} { continue }
    if {[string match fakeram* $master]} { continue }
    incr logic
    if {![regexp {^(.+)_ASAP7_75t_SL$} $master -> stem]} { continue }
    if {[$inst isDoNotTouch]} { continue }
    set clocked 0
    set worst 1e9
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
      if {![$iterm isOutputSignal]} { continue }
      if {$net eq "NULL"} { continue }
      foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] == 0} { continue }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} { continue }
      set worst [expr {min($worst, $slack)}]
    }
    if {$clocked || $worst < $eco_vt_recover_slack} { continue }
    if {[llength [get_lib_cells -quiet */${stem}_ASAP7_75t_L]] == 0} { continue }
    lappend candidates [list [$inst getName] $master ${stem}_ASAP7_75t_L $worst]
  }
  set slvt 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  set allowed [expr {int(floor($eco_vt_share * $logic / 100.0))}]
  set needed [expr {$slvt - $allowed}]
  puts "flow: threshold recovery, $slvt of $logic cells SLVT, $allowed allowed, [llength $candidates] with [format %.0f $eco_vt_recover_slack] ps"
  set taken {}
  foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    if {[dict size $taken] >= $needed} { break }
    lassign $candidate name master twin
    replace_cell [get_cells $name] $twin
    dict set taken $name $master
  }
  for {set round 1} {$round <= $eco_vt_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes ss_func -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $eco_vt_margin]
    set back 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} { continue }
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $taken $name]} {
          replace_cell [get_cells $name] [dict get $taken $name]
          dict unset taken $name
          incr back
        }
      }
    }
    puts "flow: threshold recovery round $round, [llength $paths] paths within $eco_vt_margin ps, $back cells back to SLVT"
    if {$back == 0} { break }
  }
  puts "flow: threshold recovery took [dict size $taken] cells to LVT, [expr {$slvt - [dict size $taken]}] SLVT left"
}

report_setup_by_scene after
report_hold_by_scene after
report_checks -path_delay max -scenes ss_$mode -group_path_count 5 -format end

# Fail on any hold miss that the swaps may have made
foreach scene [sta::scenes] {
  set name [$scene name]
  if {[worst_slack -min -scene $name] < 0} {
    error "threshold ECO: hold misses in $name after the swaps"
  }
}

if {$mode eq "func"} {
  report_top_stage eco_vt
  save_top_stage 6_eco_vt
}
