# Placed timing and area reports

# Write the reports of one stage
proc report_stage {folder stage} {
  set file $folder/reports/${stage}_timing.rpt
  estimate_parasitics -placement
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_delay max -group_path_count 1 -to [all_registers -clock $name] -digits 1 >> $file
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -digits 1 -fields {fanout cap slew} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  # Sum the setup misses by unit
  set worst {}
  set failing {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack >= 0} continue
    regexp {^[^.]+} [get_full_name $pin] unit
    dict incr failing $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
  }
  set handle [open $file a]
  puts $handle "\nSetup misses by unit"
  dict for {unit slack} $worst {
    set line [format "%-16s %6d ends, worst %7.1f ps" $unit [dict get $failing $unit] $slack]
    puts $handle $line
    puts "flow: $stage $line"
  }
  close $handle
  report_design_area >> $file
  puts "flow: $stage worst setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
  report_design_area
}

# Print the worst hold slack of every scene
proc report_hold_by_scene {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "flow: hold %s %s worst %.1f ps" $label $name [worst_slack -min -scene $name]]
  }
}

# Print the worst setup slack of every scene
proc report_setup_by_scene {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "flow: setup %s %s worst %.1f ps, total %.1f ps" $label $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name]]
  }
}
