# Partition GDS from its final database

set platform $::env(FLOW_HOME)/platforms/asap7
set folder $::env(LAYOUT_FOLDER)
read_db $folder/final.odb

# Merge the cell layouts under the routed design
write_gds -tech $platform/KLayout/asap7.lyt \
  -cells [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds] \
  $folder/final.gds
puts "flow: wrote $folder/final.gds"
