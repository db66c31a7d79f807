# Power grid of bacq_top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the rows
# The rails reach M6 through M3 straps rather than M5 ones. Their via stacks
# then stop below M4, which keeps the strip's M4 tracks for the east-bound nets.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -pitch 10.8 -offset 0.3 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 21.6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
# Space the M6 to M7 cuts wider than the default, which breaks the kit's via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Straps over the north port buffers
# The four rows over the partitions lie north of every M6 strap, so one M4
# pair along them joins their rails, through the M3 straps, to the M7 straps
# that cross the partitions.
add_pdn_stripe -grid core -layer M4 -width 0.12 -spacing 0.15 -pitch 400.0 \
  -offset [nm {$north_buffer_south - $core_south + 0.1}]
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M7} -cut_pitch {0.34 0.08}

# Macro grid over the SRAMs
# The SRAMs' M4 supply pins run east-west, so M5 straps cross them and carry
# the supply up to the core grid's M6 straps, which pass over the SRAM block.
# A second set of M6 straps in the macro grid would put a second via array
# on every M6 to M7 crossing, and the two arrays break the V6 spacing rule.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 8.36 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Partitions join M7 at their M6 supply pins
# The grid spans the supply pins alone, so that the core grid's M6 straps
# through each partition's free band keep their one via array a crossing.
if {[llength [get_cells -quiet -filter "ref_name == bacq_lane"]] > 0} {
  define_pdn_grid -name lanes -macro -cells bacq_lane -grid_over_pg_pins -voltage_domains CORE
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# Remove the partition grid's second vias on the core grid's M6 straps
# Where a core M6 strap crosses M7 over a partition, the partition grid adds
# one-row via arrays at both edges of the strap beside the core grid's own
# array, and the cuts of the two break the V6 spacing rule.
set removed 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    set full {}
    set single {}
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { continue }
      if {[[$via getBottomLayer] getName] ne "M6"} { continue }
      if {[$via getName] ne "" && [regexp {_1_2_} [$via getName]]} {
        lappend single $box
      } else {
        lappend full $box
      }
    }
    foreach box $single {
      foreach other $full {
        if {[$box xMin] >= [$other xMin] && [$box xMax] <= [$other xMax] &&
            [$box yMin] >= [$other yMin] && [$box yMax] <= [$other yMax]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: removed $removed repeated M6 to M7 vias"

# Clear the SRAM edges of strap vias
# A core M3 strap that lands within a few tens of nanometres of an SRAM edge
# gets M4 and M5 pads on its via stack up to M6 right beside the SRAM's M4
# pins, and the routes into those pins short against them. Those stacks are
# taken out beside each SRAM. The strap keeps its vias to the rails, and the
# stacks beyond the SRAM.
set edge_gap [expr {round(0.3 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set cleared 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  set box [$inst getBBox]
  set bands [list [list [expr {[$box xMin] - $edge_gap}] [$box xMin]] [list [$box xMax] [expr {[$box xMax] + $edge_gap}]]]
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape yMin] > [$box yMax] || [$shape yMax] < [$box yMin]} { continue }
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          if {[[$via getBottomLayer] getName] ni {M3 M4 M5}} { continue }
        } elseif {[$shape getWireShapeType] ne "DRCFILL"} {
          continue
        }
        foreach band $bands {
          lassign $band low high
          if {[$shape xMax] > $low && [$shape xMin] < $high} {
            odb::dbSBox_destroy $shape
            incr cleared
            break
          }
        }
      }
    }
  }
}
puts "pdn: cleared $cleared strap vias beside SRAM edges"

# Check that every cell and macro reaches the supply pins
check_power_grid -net VDD
check_power_grid -net VSS
