# Lane partition power grid

source flow/plan.tcl
source flow/bacq_lane/config.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
set_thread_count 4
load_stage $folder floorplan $sdc

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid up to M6
# The rails follow the rows on M1 and M2. M5 straps run north and south, and
# M6 straps run east and west and carry the supply pins that the top's M7
# straps land on.
define_pdn_grid -name lane -voltage_domains CORE -pins $lane_top_layer
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid lane -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

# Keep M6 signals off the southern strip
# The top routes its east-bound nets on M6 over this strip. The blockage is
# made after the grid so that the M6 straps still run through it.
set m6 [[ord::get_db_tech] findLayer M6]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
odb::dbObstruction_create [ord::get_db_block] $m6 0 0 \
  [expr {round($lane_width * $dbu)}] [expr {round($lane_m6_free * $dbu)}]

save_stage $folder grid
