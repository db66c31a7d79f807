# Stage helpers

# Write a stage's database and DEF into the level's build folder
proc save_stage {folder stage} {
  write_db $folder/$stage.odb
  write_def $folder/$stage.def
  puts "flow: saved $folder/$stage.odb and $stage.def"
}

# Read the database of an earlier stage and the functional constraints
proc load_stage {folder stage sdc} {
  read_db $folder/$stage.odb
  read_sdc $sdc
  source $::platform/setRC.tcl
  puts "flow: loaded $folder/$stage.odb"
}
