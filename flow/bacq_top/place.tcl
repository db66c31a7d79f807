# Placement of bacq_top

source [file join [file dirname [info script]] config.tcl]
read_db [file join $results 2_floorplan.odb]
source [file join $flow_root flow common kit.tcl]
read_liberty [file join $platform_dir lib NLDM fakeram_256x128.lib]
if {$sdc_file ne ""} { read_sdc $sdc_file }
source [file join $platform_dir setRC.tcl]

# Spread the cells
global_placement -routability_driven -density $placement_density
write_db [file join $results 3_1_global_place.odb]

# Buffer long and heavily loaded nets
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Save the placement
write_db [file join $results 3_place.odb]
write_def [file join $results 3_place.def]
puts "place: saved to $results"
