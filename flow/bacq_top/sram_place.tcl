# SRAM placement of bacq_top

# Place every SRAM in its slot, turned a quarter
# Each is first set at its slot, then moved west and north until its first
# pin centre lies on an M5 track and on an M4 track. The placer cannot snap a
# turned macro, and the router finds no way into pins that are off track.
proc place_srams {expected} {
  global sram_master sram_slot sram_west_x sram_pitch sram_south_y sram_north_y sram_orient
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_origin - x_pitch
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_origin - y_pitch
  set srams [get_cells -filter "ref_name == $sram_master"]
  if {[llength $srams] != $expected} { error "expected $expected SRAMs, found [llength $srams]" }
  foreach cell $srams {
    set name [get_full_name $cell]
    if {![regexp {u_store\D*(\d+)} $name -> index]} { error "SRAM $name has no index" }
    lassign $sram_slot($index) column row
    set x [nm {$sram_west_x + $column * $sram_pitch}]
    set y [expr {$row eq "south" ? $sram_south_y : $sram_north_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $sram_orient($row) -exact
    set inst [$block findInst $name]
    set pin_box [[$inst findITerm {rd_out[0]}] getBBox]
    set x_error [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x_origin) % $x_pitch}]
    set y_error [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $y_origin) % $y_pitch}]
    if {$x_error != 0 || $y_error != 0} {
      set x [nm {$x - double($x_error) / $dbu}]
      set y [nm {$y + double(($y_pitch - $y_error) % $y_pitch) / $dbu}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -location [list $x $y] -orientation $sram_orient($row) -exact
    }
    puts "floorplan: SRAM $index ($name) at $x $y $sram_orient($row)"
  }
}

