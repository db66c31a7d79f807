# Synthesis of one level

# Take the level, the output folder and the sources
set level  [lindex $argv 0]
set out    [lindex $argv 1]
set files  [lrange $argv 2 end]
file mkdir $out
puts "synth: $level, [llength $files] sources, results in $out"

set_thread_count 4

# Read the SS libraries
# LVT comes first because its time and capacitance units (ps, fF) set the
# units of the whole run and of the SDC. RVT is left out: with it the lane
# missed the clock by 240 ps at the estimate, and by 58 ps without it, for
# 3.5% more area.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
if {$level eq "bacq_top"} {
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

# Read the LEF for wire estimates
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "bacq_top"} {
  read_lef -library $platform/lef/fakeram_256x128.lef
}

# Bar cells the flow cannot use
# DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap after the
# floorplan could not convert them. Scan flops are left to that swap, and the
# smallest cells are barred for pin access as the platform does.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7_* *xp*_ASAP7_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep registers as written
# Registers that are constant, equal or complementary from reset stay apart
# under their RTL names, so that the layout can be proved against the RTL
# register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
if {$level eq "bacq_top"} {
  set_reset_inputs {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 hresetn}
  read_rtl -top bacq_top -blackbox bacq_lane $files
} else {
  set_reset_inputs {core_rst_n lane_rst_n}
  read_rtl -top $level $files
}
link_design

# Keep the clock gates
# An always-enabled clock gate would otherwise be folded into its clock net.
# Every gate is the cell u_icg inside a bacq_clock_gate wrapper.
set clock_gates [get_cells *u_icg]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
# and those on the partitions' insides, which synthesis of the top sees
if {[file exists constraints/${level}_func_inside.sdc]} {
  read_sdc constraints/${level}_func_inside.sdc
}

# Price the leaky cells
# SLVT cells are counted 20% larger than their LVT twins, which held the
# SLVT share near half of its 28% limit and left room for repair in layout.
set_layout_estimate -figures {leak_price 0.2}

# Build
# High effort met the lane's clock within 19 ps of the estimate, against
# 58 ps at medium, for a minute of run time.
synthesize -effort high -stages $out/stages

# Write the netlist and reports
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt

# Count cells by threshold voltage
set vt_file [open $out/vt.rpt w]
set total [llength [get_cells *]]
foreach {vt suffix} {LVT _L RVT _R SLVT _SL} {
  set count [llength [get_cells * -filter "ref_name =~ *_ASAP7_75t$suffix"]]
  set line [format "%-5s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  puts $vt_file $line
  puts "synth: $line"
}
close $vt_file
puts "synth: wrote $out/synth.v, $total cells"
