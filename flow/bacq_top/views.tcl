# Hand-off views of bacq_top

source [file join [file dirname [info script]] config.tcl]
set corner $::env(TOP_CORNER)
set mode $::env(TOP_MODE)
set ::kit_corners [string toupper $corner]
source [file join $flow_root flow common kit.tcl]
read_liberty [file join $platform_dir lib NLDM fakeram_256x128.lib]
read_liberty [lane_view $corner $mode]
read_db [file join $results final.odb]
set views [file join $results views]
file mkdir $views

# Copy the constraints without the port drivers
# The timing model would count the driving cell into every arc from an input.
set mode_sdc [expr {$mode eq "func" ? $sdc_file : $shift_sdc}]
set handle [open $mode_sdc]
set lines [split [read $handle] "\n"]
close $handle
set view_sdc [file join $views bacq_top_${mode}.sdc]
set handle [open $view_sdc w]
foreach line $lines {
  if {![string match "set_driving_cell*" $line]} {
    puts $handle $line
  }
}
close $handle

# Time the routed top from the DEF's extraction
# The router's own extraction reads long nets low, so the views take the
# parasitics that scripts/extract_spef.tcl wrote from the final DEF.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# Write the timing view of this corner and mode
set stem [expr {$mode eq "func" ? "bacq_top_$corner" : "bacq_top_${mode}_$corner"}]
write_timing_model -library_name $stem -cell_name bacq_top [file join $views $stem.lib]
puts "views: wrote $stem.lib"

# Write the abstract and the netlist once
if {$corner eq "ss" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers [file join $views bacq_top.lef]
  write_verilog [file join $views bacq_top.v]
  puts "views: wrote bacq_top.lef and bacq_top.v"
}
