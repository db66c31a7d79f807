# Level GDS from its final database

set platform $::env(FLOW_HOME)/platforms/asap7
set folder $::env(LAYOUT_FOLDER)
read_db $folder/final.odb

# Merge the cell and block layouts under the routed design
# A level with blocks passes their GDS files in GDS_BLOCKS. The SRAM model
# has an abstract only, so its cells may stay empty where GDS_ALLOW_EMPTY
# names them.
set layouts [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]
if {[info exists ::env(GDS_BLOCKS)]} {
  foreach file $::env(GDS_BLOCKS) {
    if {![file exists $file]} { error "write_gds: no block layout $file" }
    lappend layouts $file
  }
}
set options {}
if {[info exists ::env(GDS_ALLOW_EMPTY)] && $::env(GDS_ALLOW_EMPTY) ne ""} {
  lappend options -allow_empty $::env(GDS_ALLOW_EMPTY)
}
write_gds -tech $platform/KLayout/asap7.lyt -cells $layouts {*}$options $folder/final.gds
puts "flow: wrote $folder/final.gds"
