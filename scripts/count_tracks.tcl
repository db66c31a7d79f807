# Track count at vertical cuts

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "count_tracks: $name is not set" }
  return $::env($name)
}

set database [require COUNT_DB]
set guide_file [require COUNT_GUIDES]
set report_file [require COUNT_REPORT]
set adjustments [require COUNT_ADJUST]
set step [expr {[info exists ::env(COUNT_STEP)] ? $::env(COUNT_STEP) : 10.0}]
foreach path [list $database $guide_file] {
  if {![file readable $path]} { error "count_tracks: cannot read $path" }
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "count_tracks: $database, guides $guide_file"

# Choose the cuts
# Cuts sit 0.1 um off the step so that none falls on a gcell edge.
set cuts {}
for {set x [expr {round(($step + 0.1) * $dbu)}]} {$x < [$die xMax]} {incr x [expr {round($step * $dbu)}]} {
  lappend cuts $x
}
set first_cut [lindex $cuts 0]
set cut_step [expr {round($step * $dbu)}]
proc cut_range {low high} {
  global first_cut cut_step cuts
  set from [expr {max(0, int(ceil(double($low - $first_cut) / $cut_step)))}]
  set to [expr {min([llength $cuts] - 1, int(floor(double($high - $first_cut) / $cut_step)))}]
  if {$from <= $to && [lindex $cuts $from] <= $low} { incr from }
  if {$to >= $from && [lindex $cuts $to] >= $high} { incr to -1 }
  return [list $from $to]
}

# Find the horizontal layers and their tracks
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} { continue }
  if {![dict exists $adjustments [$layer getName]]} { continue }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "count_tracks: [$layer getName] has no tracks" }
  set name [$layer getName]
  lappend layers $name
  set tracks($name) [lsort -integer -unique [$grid getGridY]]
  set margin($name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}
if {$layers eq {}} { error "count_tracks: no horizontal layer in COUNT_ADJUST" }

# Collect every shape that closes a track
proc block_shape {layer xlo ylo xhi yhi} {
  global margin blocked
  if {![info exists margin($layer)]} { return }
  lassign [cut_range $xlo $xhi] from to
  for {set cut $from} {$cut <= $to} {incr cut} {
    lappend blocked($cut,$layer) [list [expr {$ylo - $margin($layer)}] [expr {$yhi + $margin($layer)}]]
  }
}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] vx vy
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer eq "NULL"} { continue }
          block_shape [$layer getName] [expr {$vx + [$part xMin]}] [expr {$vy + [$part yMin]}] \
            [expr {$vx + [$part xMax]}] [expr {$vy + [$part yMax]}]
        }
      } else {
        block_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      incr shapes
    }
  }
}
set rect [odb::Rect]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set transform [$inst getTransform]
  set parts [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend parts {*}[$mpin getGeometry] }
  }
  foreach part $parts {
    set layer [$part getTechLayer]
    if {$layer eq "NULL"} { continue }
    $rect init [$part xMin] [$part yMin] [$part xMax] [$part yMax]
    $transform apply $rect
    block_shape [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    incr shapes
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  block_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "count_tracks: [llength $cuts] cuts, $shapes shapes read"

# Count the open tracks at each cut
proc count_below {values limit} {
  set low 0
  set high [llength $values]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $values $middle] < $limit} { set low [expr {$middle + 1}] } else { set high $middle }
  }
  return $low
}
proc closed_tracks {values intervals} {
  set closed 0
  set reach -1
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$high <= $reach} { continue }
    set low [expr {max($low, $reach)}]
    incr closed [expr {[count_below $values $high] - [count_below $values [expr {$low + 1}]]}]
    set reach $high
  }
  return $closed
}
foreach layer $layers {
  for {set cut 0} {$cut < [llength $cuts]} {incr cut} {
    set intervals [expr {[info exists blocked($cut,$layer)] ? $blocked($cut,$layer) : {}}]
    set open($cut,$layer) [expr {[llength $tracks($layer)] - [closed_tracks $tracks($layer) $intervals]}]
  }
}

# Count the nets whose pins lie on both sides of each cut
for {set cut 0} {$cut < [llength $cuts]} {incr cut} { set must($cut) 0 }
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  set box [$net getTermBBox]
  lassign [cut_range [$box xMin] [$box xMax]] from to
  for {set cut $from} {$cut <= $to} {incr cut} { incr must($cut) }
}

# Count the routed nets that cross each cut, by layer
foreach layer $layers {
  for {set cut 0} {$cut < [llength $cuts]} {incr cut} { set routed($cut,$layer) 0 }
}
set handle [open $guide_file]
set net_name ""
set guide_nets 0
while {[gets $handle line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1} {
    if {$line ne "(" && $line ne ")"} { set net_name $line; incr guide_nets }
    continue
  }
  if {[llength $fields] != 5} { error "count_tracks: unreadable guide line: $line" }
  lassign $fields xlo ylo xhi yhi layer
  if {![info exists tracks($layer)]} { continue }
  lassign [cut_range $xlo $xhi] from to
  for {set cut $from} {$cut <= $to} {incr cut} {
    if {[info exists last($cut,$layer)] && $last($cut,$layer) eq $net_name} { continue }
    set last($cut,$layer) $net_name
    incr routed($cut,$layer)
  }
}
close $handle
if {$guide_nets == 0} { error "count_tracks: no net in $guide_file" }
puts "count_tracks: $guide_nets routed nets read"

# Write the table
set handle [open $report_file w]
set columns [list "cut (um)"]
foreach layer $layers { lappend columns "$layer open" "$layer usable" "$layer routed" }
lappend columns "usable" "must cross" "routed" "margin"
puts $handle [join $columns "\t"]
set short 0
set worst ""
for {set cut 0} {$cut < [llength $cuts]} {incr cut} {
  set row [list [format %.1f [expr {double([lindex $cuts $cut]) / $dbu}]]]
  set usable_sum 0
  set routed_sum 0
  foreach layer $layers {
    set usable [expr {int(floor($open($cut,$layer) * (1.0 - [dict get $adjustments $layer])))}]
    lappend row $open($cut,$layer) $usable $routed($cut,$layer)
    incr usable_sum $usable
    incr routed_sum $routed($cut,$layer)
  }
  set margin_left [expr {$usable_sum - $must($cut)}]
  lappend row $usable_sum $must($cut) $routed_sum $margin_left
  puts $handle [join $row "\t"]
  if {$margin_left < 0} { incr short }
  if {$worst eq "" || $margin_left < [lindex $worst 1]} { set worst [list [lindex $row 0] $margin_left] }
}
close $handle
puts "count_tracks: least margin [lindex $worst 1] tracks at x = [lindex $worst 0] um, table in $report_file"
if {$short > 0} { error "count_tracks: $short cuts have fewer usable tracks than nets that must cross" }
