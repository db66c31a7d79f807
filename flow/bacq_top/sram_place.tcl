# SRAM placement of bacq_top

# Place every SRAM upright in its slot of the block
# Each is first set at its slot, then moved west and north until its first
# pin centre lies on an M5 track and on an M4 track, so that the router can
# reach every pin straight along M4 and by a via from M5.
proc place_srams {expected} {
  global sram_master sram_slot sram_south_y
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
    lassign $sram_slot($index) x orient
    set y $sram_south_y
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    set pin_box [[$inst findITerm {rd_out[0]}] getBBox]
    set x_error [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2 - $x_origin) % $x_pitch}]
    set y_error [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $y_origin) % $y_pitch}]
    if {$x_error != 0 || $y_error != 0} {
      set x [nm {$x - double($x_error) / $dbu}]
      set y [nm {$y + double(($y_pitch - $y_error) % $y_pitch) / $dbu}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    }
    puts "floorplan: SRAM $index ($name) at $x $y $orient"
  }
}
