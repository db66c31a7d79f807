# Gray pointer bus report

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc say {text} { puts "gray_report: $text" }

proc fail {text} {
  say "FAIL, $text"
  exit 1
}

set corner [setting GRAY_CORNER]
set report [setting GRAY_REPORT]
set delay_limit 711.0
set spread_limit 250.0
set bits 4

load_flat_design func $corner

# Find one bit's flop by its RTL name
proc bit_flop {instance register bit} {
  set pattern [string map {. \\. [ \\[ ] \\]} "$instance/$register\[$bit\]"]
  set cells [get_cells -quiet -regexp "$pattern\\\$.*"]
  if {[llength $cells] != 1} {
    fail "found [llength $cells] flops for $instance/$register\[$bit\]"
  }
  return $cells
}

set handle [open $report w]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
puts $handle "Corner $corner, functional mode, clocks $clocks"
puts $handle "Lane netlist $::env(FLAT_LANE_NETLIST), top netlist $::env(FLAT_TOP_NETLIST)"
puts $handle ""
puts $handle [format "%-8s %3s  %10s  %10s  %10s  %10s" lane bit "clock (ps)" "delay (ps)" "arrival" "slack (ps)"]
set misses 0

foreach instance $lane_instances {
  set arrivals {}
  for {set bit 0} {$bit < $bits} {incr bit} {
    set launch [bit_flop $instance u_elastic.write_gray $bit]
    set capture [bit_flop $instance u_elastic.u_write_pointer_sync.stage1_q $bit]
    set clock_pin [get_pins -of_objects $launch -filter "name == CLK"]
    set data_pin [get_pins -of_objects $capture -filter "name == D"]

    # Time the bit under its max_delay bound
    # The bound ignores clock latency, so the path's arrival is the datapath
    # delay alone, clock to output included.
    set paths [find_timing_paths -from $clock_pin -to $data_pin -path_delay max]
    if {[llength $paths] != 1} {
      fail "found [llength $paths] timed paths for bit $bit of $instance"
    }
    set path [lindex $paths 0]
    set delay [get_property $path arrival]
    set slack [get_property $path slack]
    set clock 0.0
    if {$::clock_tree_built} {
      set clock [get_property $clock_pin arrival_max_rise]
    }
    if {![string is double -strict $delay] || ![string is double -strict $clock]} {
      fail "no arrival for bit $bit of $instance"
    }

    # Add the launch flop's clock latency to compare the bits
    set arrival [expr {$clock + $delay}]
    lappend arrivals $arrival
    set verdict [expr {$delay > $delay_limit ? "FAIL" : "pass"}]
    if {$delay > $delay_limit} {
      incr misses
    }
    puts $handle [format "%-8s %3d  %10.1f  %10.1f  %10.1f  %10.1f  %s" $instance $bit $clock $delay $arrival $slack $verdict]
    say [format "%s %s bit %d: delay %.1f ps, arrival %.1f ps, %s" $corner $instance $bit $delay $arrival $verdict]
  }

  # Judge the bus's spread
  set arrivals [lsort -real $arrivals]
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  set verdict [expr {$spread > $spread_limit ? "FAIL" : "pass"}]
  if {$spread > $spread_limit} {
    incr misses
  }
  puts $handle [format "%-8s spread %.1f ps, limit %.0f ps  %s" $instance $spread $spread_limit $verdict]
  say [format "%s %s spread %.1f ps, %s" $corner $instance $spread $verdict]
}

puts $handle ""
puts $handle "Delay: write_gray clock pin to the first synchronizer stage's D, limit $delay_limit ps."
puts $handle "Arrival: delay plus the launch flop's late clock latency from the lane_clk port."
puts $handle "Spread: latest minus earliest arrival of the four bits, limit $spread_limit ps."
close $handle
say "report in $report"
if {$misses} {
  say "FAIL, $misses figures over their limits at $corner"
  exit 1
}
say "pass at $corner"
