# Floorplan check of bacq_top

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow plan.tcl]
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "check_floorplan_top: FAIL, no readable database in CHECK_DB"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc verdict {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "check_floorplan_top: pass  $name"
  } else {
    incr ::failures
    puts "check_floorplan_top: FAIL  $name: $detail"
  }
}
proc box_text {box} {
  format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Check the die and the core
set die [$block getDieArea]
verdict "die $die_width x $die_height" \
  [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == [dbu $die_width] && [$die yMax] == [dbu $die_height]}] \
  [box_text $die]
set core [$block getCoreArea]
verdict "core inside the plan's margins" \
  [expr {[$core xMin] >= [dbu $core_edge_inset] && [$core yMin] >= [dbu $core_south] && [$core yMax] <= [dbu $core_north]}] \
  [box_text $core]

# Check the partitions
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bacq_lane"} { lappend lanes $inst }
}
verdict "four partitions" [expr {[llength $lanes] == 4}] "found [llength $lanes]"
foreach inst $lanes {
  set name [$inst getName]
  if {![regexp {u_lane(\d)} $name -> lane]} {
    verdict "partition $name named by lane" 0 "no lane number"
    continue
  }
  lassign $lane_origin($lane) x y
  set box [$inst getBBox]
  verdict "$name at $x $y R0, fixed" \
    [expr {[$box xMin] == [dbu $x] && [$box yMin] == [dbu $y] && [$inst getOrient] eq "R0" && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[box_text $box] [$inst getOrient] [$inst getPlacementStatus]"
  verdict "$name north edge $lane_north_gap um below the die edge" \
    [expr {[$die yMax] - [$box yMax] == [dbu $lane_north_gap]}] [box_text $box]
}
set east_edge 0
set wide_channels {}
set previous ""
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes] {
  set box [$inst getBBox]
  if {$previous ne "" && [$box xMin] - [$previous xMax] > [dbu 10.0]} {
    lappend wide_channels "[um [expr {[$box xMin] - [$previous xMax]}]] um west of [$inst getName]"
  }
  set previous $box
  set east_edge [expr {max($east_edge, [$box xMax])}]
}
verdict "channels between partitions at most 10 um" [expr {$wide_channels eq {}}] [lindex $wide_channels 0]
verdict "east column at least 25 um wide" [expr {[$die xMax] - $east_edge >= [dbu 25.0]}] \
  "[um [expr {[$die xMax] - $east_edge}]] um"

# Check the SRAMs
set tech [[ord::get_db] getTech]
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] offset - pitch
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_offset - m4_pitch
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
verdict "13 SRAMs" [expr {[llength $srams] == 13}] "found [llength $srams]"
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {u_store\D*(\d+)} $name -> index] || ![info exists sram_slot($index)]} {
    verdict "SRAM $name has a slot" 0 "no index"
    continue
  }
  lassign $sram_slot($index) slot_x orient channel_x
  set box [$inst getBBox]
  verdict "SRAM $index upright in its slot, $orient" \
    [expr {abs([$box xMin] - [dbu $slot_x]) < $pitch && abs([$box yMin] - [dbu $sram_south_y]) < $m4_pitch && [$inst getOrient] eq $orient}] \
    "[box_text $box] [$inst getOrient]"
  set off_track {}
  set wrong_edge {}
  set pin_edge [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  set channel_edge [dbu [expr {$orient eq "R0" ? $channel_x + $sram_channel : $channel_x}]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set pin [$iterm getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $offset) % $pitch != 0 || ($middle - $m4_offset) % $m4_pitch != 0} {
      lappend off_track [[$iterm getMTerm] getName]
    }
    if {[$pin xMin] != $pin_edge && [$pin xMax] != $pin_edge} { lappend wrong_edge [[$iterm getMTerm] getName] }
  }
  verdict "SRAM $index pin centres on M5 and M4 tracks" [expr {$off_track eq {}}] \
    "[llength $off_track] off, first [lindex $off_track 0]"
  verdict "SRAM $index pins face its channel" \
    [expr {$wrong_edge eq {} && abs($pin_edge - $channel_edge) < $pitch}] \
    "[llength $wrong_edge] elsewhere, first [lindex $wrong_edge 0], pin edge [um $pin_edge]"
}

# Check that no two macros overlap
set macros [concat $lanes $srams]
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
    if {[$a xMin] < [$die xMin] || [$a xMax] > [$die xMax] || [$a yMin] < [$die yMin] || [$a yMax] > [$die yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] outside the die"
    }
  }
}
verdict "macros inside the die, no overlaps" [expr {$overlaps eq {}}] [lindex $overlaps 0]

# Check the rows beside macros
set short_rows {}
set covered_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < [dbu $short_row_limit]} { lappend short_rows "[$row getName] [box_text $box]" }
  foreach inst $macros {
    set m [$inst getBBox]
    if {[$box xMin] < [$m xMax] && [$m xMin] < [$box xMax] && [$box yMin] < [$m yMax] && [$m yMin] < [$box yMax]} {
      lappend covered_rows "[$row getName] under [$inst getName]"
    }
  }
}
verdict "no row shorter than $short_row_limit um" [expr {$short_rows eq {}}] \
  "[llength $short_rows] rows, first [lindex $short_rows 0]"
verdict "no row under a macro" [expr {$covered_rows eq {}}] \
  "[llength $covered_rows] rows, first [lindex $covered_rows 0]"

# Check the pins by edge
set misplaced {}
set unplaced {}
array set partition_pin {}
foreach inst $lanes {
  regexp {u_lane(\d)} [$inst getName] -> lane
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[lsearch -exact $lane_north_pins $pin_name] < 0} { continue }
    regsub {^(adc_data|lane_clk|lane_rst_n)} $pin_name "\\1$lane" port
    set box [$iterm getBBox]
    set partition_pin($port) [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced $name; continue }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set layer [$layer getName]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  switch -glob -- $name {
    adc_data* - lane_clk* - lane_rst_n* {
      set ok [expr {[$box yMax] == [$die yMax] && [info exists partition_pin($name)] && $partition_pin($name) == $centre_x}]
    }
    eq_* {
      set ok [expr {[$box xMax] == [$die xMax] && $layer in $east_pin_layers}]
    }
    core_clk - core_rst_n {
      set ok [expr {[$box yMin] == [$die yMin] && $centre_x < [dbu 10.0]}]
    }
    default {
      set ok [expr {[$box yMin] == [$die yMin]}]
    }
  }
  if {!$ok} { lappend misplaced "$name [box_text $box] $layer" }
}
verdict "every pin placed" [expr {$unplaced eq {}}] "[llength $unplaced] unplaced, first [lindex $unplaced 0]"
verdict "pins on their edges, lane pins over the partitions' pins" [expr {$misplaced eq {}}] \
  "[llength $misplaced] misplaced, first [lindex $misplaced 0]"

# Check that every macro reaches the grid
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { verdict "$net_name exists" 0 "no such net"; continue }
  foreach inst $macros { set reached([$inst getName]) 0 }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      lassign [$box getViaXY] vx vy
      foreach inst $macros {
        set m [$inst getBBox]
        if {$vx > [$m xMin] && $vx < [$m xMax] && $vy > [$m yMin] && $vy < [$m yMax]} {
          incr reached([$inst getName])
          break
        }
      }
    }
  }
  set missing {}
  foreach inst $macros { if {$reached([$inst getName]) == 0} { lappend missing [$inst getName] } }
  verdict "$net_name reaches every macro" [expr {$missing eq {}}] "[llength $missing] without vias, first [lindex $missing 0]"
}

# Check the top's utilization
set cell_area 0
set outline_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq "bacq_lane"} {
    set outline_area [expr {$outline_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_area [expr {double([$die dx]) * [$die dy]}]
set utilization [expr {100.0 * $cell_area / ($die_area - $outline_area)}]
verdict [format "top utilization %.1f%% at most 62%%" $utilization] [expr {$utilization <= 62.0}] \
  [format "%.1f%%" $utilization]

puts "check_floorplan_top: $checks checks, $failures failed"
if {$failures > 0} { exit 1 }
