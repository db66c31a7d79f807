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

# Read a stage behind the tree, timed in every mode at every corner
# Each mode is a dictionary entry of name and SDC. The libraries of every
# corner must be read already.
proc load_scenes {folder stage modes corners} {
  read_db $folder/$stage.odb
  set ::clock_tree_built 1
  dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
  dict for {mode sdc} $modes {
    foreach corner $corners {
      define_scene [string tolower $corner]_$mode -mode $mode -liberty [kit_libraries $corner]
    }
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  puts "flow: loaded $folder/$stage.odb in scenes [join [lmap scene [sta::scenes] {$scene name}]]"
}
