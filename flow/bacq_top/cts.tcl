# Clock trees of bacq_top

source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow common clock_report.tcl]
read_db [file join $results 3_place.odb]
read_timing
set block [ord::get_db_block]
set folder $results
file mkdir [file join $results reports]

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is far above M5's 19, which
# the trees run on, and would overstate the insertion delay.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off core_clk
# The tree builder would put the SRAMs on a macro tree of their own with
# the partitions, and clock them well ahead of the store's registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins held back"

# Build the trees
# core_clk enters at the southwest corner pin. The partitions' clock pins
# are sinks with the insertion delay of their views, so the top's registers
# are balanced to the partitions' own registers.
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer
clock_tree_synthesis -max_skew $clock_skew_aim -apply_ndr root_only

# Hang each SRAM on the nearest leaf of the register tree
# A buffer of its own keeps the leaf's slew, and the SRAM is then clocked
# one buffer after the registers it serves.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}
proc leaf_nets {block root} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set flops 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[[[$iterm getInst] getMaster] isSequential]} { incr flops }
    }
    if {$driver eq "" || $flops == 0} { continue }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    if {[tree_root $net] ne $root} { continue }
    lappend leaves [list $net {*}[$inst getLocation]]
  }
  return $leaves
}
set leaves [leaf_nets $block core_clk]
if {[llength $leaves] == 0} { error "cts: no leaf of the core_clk register tree found" }
set dbu [$block getDbUnitsPerMicron]
foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$sram getBBox]
  set x [expr {[$sram getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nearest 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} { set nearest $distance; set best $net }
  }
  $pin connect $best
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [get_pins [$sram getName]/clk]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "cts: %s on %s, %.1f um away" [$sram getName] [$best getName] [expr {$nearest / double($dbu)}]]
}

# Re-apply the port budgets against the built trees
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_tree $folder 5_cts_tree {scan_en scan_mode}

# Repair slew and setup after the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree $folder 5_cts {scan_en scan_mode}
report_top_stage cts
save_top_stage 5_cts
