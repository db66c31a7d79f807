# Port buffers of bacq_top

# Ports that enter a partition from the north edge
proc north_port {name} {
  regexp {^(adc_data[0-3]\[[0-9]+\]|lane_rst_n[0-3])$} $name
}

# Buffer the north ports
proc buffer_north_ports {block buffer} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {![north_port [$bterm getName]]} { continue }
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $buffer -buffer_name north_buffer -net_name north_net
    incr count
  }
  puts "place: $count north ports buffered with $buffer"
}

# Buffer every other port
# The scan chains are stitched first, because stitching rewires scan_in and
# scan_out. Inputs get their buffers one at a time, because buffer_ports
# would put a second buffer in front of each north port's own.
proc buffer_other_ports {block buffer} {
  buffer_ports -outputs -buffer_cell $buffer
  foreach name [unbuffered_ports] {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name port_buffer -net_name port_net
  }
  set missing [unbuffered_ports]
  if {[llength $missing] > 0} {
    error "port buffers: [llength $missing] ports without a buffer: [lrange $missing 0 9]"
  }
  set clocks [clock_ports]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clocks} { continue }
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
    incr count
  }
  puts "place: $count ports buffered"
}

# Place each north port's buffer in the rows over the partitions
# A buffer goes under its pin, in the first of the middle rows where the
# sites are free, so that the wires to the pin and to the partition stay a
# few microns long. The buffers are FIRM and kept from the repairs.
proc place_north_buffers {block} {
  global north_buffer_south core_north lane_origin lane_width macro_halo
  set dbu [$block getDbUnitsPerMicron]
  set band_south [expr {round($north_buffer_south * $dbu)}]
  set band_north [expr {round($core_north * $dbu)}]

  # Collect the band's rows, the middle ones first
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_south && [$box yMax] <= $band_north} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }]
  if {[llength $rows] < 4} { error "north buffers: [llength $rows] rows over the partitions, 4 expected" }
  set rows [list [lindex $rows 1] [lindex $rows 2] [lindex $rows 0] [lindex $rows 3]]

  # Mark the sites that taps and endcaps already take
  foreach row $rows {
    set taken([$row getName]) {}
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    if {[$box yMin] < $band_south || [$box yMin] >= $band_north} { continue }
    foreach row $rows {
      if {[[$row getBBox] yMin] == [$box yMin]} {
        lappend taken([$row getName]) [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Put every buffer at the free place nearest its pin
  set placed 0
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![north_port $name]} { continue }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} { error "north buffers: $name drives [llength $iterms] pins, one buffer expected" }
    set inst [[lindex $iterms 0] getInst]
    set width [[$inst getMaster] getWidth]
    set pin [$bterm getBBox]
    set wanted [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set done 0
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      foreach row $rows {
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {$origin + $site * (round(double($wanted - $origin) / $site) + $shift)}]
        set right [expr {$x + $width}]
        if {$x < [[$row getBBox] xMin] || $right > [[$row getBBox] xMax]} { continue }
        set free 1
        foreach span $taken([$row getName]) {
          if {$x < [lindex $span 1] && $right > [lindex $span 0]} { set free 0; break }
        }
        if {!$free} { continue }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        lappend taken([$row getName]) [list $x $right]
        lappend members $inst
        set done 1
        break
      }
      if {$done} { break }
    }
    if {!$done} { error "north buffers: no free site under $name" }
    incr placed
  }

  # Keep every other cell out of the band over the partitions
  # A region closes the band to all cells but its members. A placement
  # blockage would do the same, but the checks reject the fixed taps under it.
  set west [[lindex $rows 0] getBBox]
  set east_edge [expr {round(([lindex $lane_origin(3) 0] + $lane_width + [lindex $macro_halo 0]) * $dbu)}]
  set region [odb::dbRegion_create $block north_buffers]
  odb::dbBox_create $region [$west xMin] $band_south $east_edge $band_north
  foreach inst $members { $region addInst $inst }
  puts "place: $placed north port buffers in the rows over the partitions"
}

# Move output buffers that stand far from their pins to the pins
# An output's buffer is put beside the cell that drives it. A scan chain's
# last flop can lie hundreds of microns from its scan_out pin, and the buffer
# then drives that wire alone, since it is kept from the repairs. At the pin
# it drives a few microns, and the repairs buffer the wire before it. The
# detailed placement that follows makes the new places legal.
proc move_output_buffers_to_pins {block reach} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { continue }
    set inst [[lindex $iterms 0] getInst]
    if {[[$inst getMaster] isBlock]} { continue }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance <= $reach * $dbu} { continue }
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "place: %s buffer moved %.1f um to its pin" [$bterm getName] [expr {double($distance) / $dbu}]]
    incr moved
  }
  puts "place: $moved output buffers moved to their pins"
}
