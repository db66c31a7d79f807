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
build_clock_tree $clock_skew_aim -apply_ndr root_only

# Keep the forwarded lane clocks unbuffered
# Each lane clock pin lies right over its partition's pin, and the ADC
# budgets count from the clock at the pin, so a buffer would only shift the
# capture window.
set dbu [$block getDbUnitsPerMicron]
for {set lane 0} {$lane < 4} {incr lane} {
  set port_net [[$block findBTerm lane_clk$lane] getNet]
  set pin [[$block findInst u_lane$lane] findITerm lane_clk]
  set net [$pin getNet]
  set removed 0
  while {$net ne $port_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "cts: lane_clk$lane reaches its partition through [expr {$driver eq {} ? {no driver} : [$driver getName]}]"
    }
    set upstream [[$driver findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $pin connect $upstream
    set net $upstream
    incr removed
  }
  puts "cts: lane_clk$lane drives its partition straight, $removed buffers taken out"
}

# Hang each SRAM on the register tree ahead of its registers
# The read data travel far, and the address and write data come from
# registers beside the SRAM, so each SRAM is clocked about sram_clock_lead
# before the mean register. It takes the tree net near it whose latency comes
# nearest that aim, behind a buffer of its own that keeps the net's slew.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
set latencies {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  lappend latencies [get_property $pin arrival_max_rise]
}
set mean_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set aim [expr {$mean_latency - $sram_clock_lead - $sram_buffer_delay}]
puts [format "cts: mean register latency %.1f ps, SRAM tap aim %.1f ps" $mean_latency $aim]
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { continue }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { continue }
  if {[tree_root $net] ne "core_clk"} { continue }
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} { continue }
  lappend taps [list $net $arrival {*}[$inst getLocation]]
}
if {[llength $taps] == 0} { error "cts: no net of the core_clk tree to tap" }
set reach [expr {$sram_clock_reach * $dbu}]
foreach sram $srams {
  set pin [$sram findITerm clk]
  set box [$sram getBBox]
  set x [expr {[$sram getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_error 1e18
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} { continue }
    set error [expr {abs($arrival - $aim)}]
    if {$error < $best_error} { set best_error $error; set best $tap }
  }
  if {$best eq ""} { error "cts: no core_clk tree net within $sram_clock_reach um of [$sram getName]" }
  lassign $best net arrival
  $pin connect $net
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [get_pins [$sram getName]/clk]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "cts: %s on %s at %.1f ps" [$sram getName] [$net getName] $arrival]
}

# Re-apply the port budgets against the built trees
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_tree $folder 5_cts_tree {scan_en scan_mode}

# Repair slew and setup after the tree
repair_design
repair_timing -setup -setup_margin $setup_margin

# Repair again from where the first round stopped
# A round goes by the worst end, and stops early when that end looks out of
# reach. A clock gate's enable can be that end just after the tree, and the
# first round then leaves paths that it could have closed.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_tree $folder 5_cts {scan_en scan_mode}
report_top_stage cts
save_top_stage 5_cts
