# Faulty floorplan for the check's self-test

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Move one SRAM off its tracks, turn another the wrong way and one partition
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {g_sram\\?\[3\\?\]} $name]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 24}] $y
  } elseif {[regexp {g_sram\\?\[5\\?\]} $name]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  } elseif {$name eq "u_lane2"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}
write_db $::env(CHECK_BAD_DB)
puts "check_floorplan_top self-test: faulty floorplan written to $::env(CHECK_BAD_DB)"
