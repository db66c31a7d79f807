# Clock tree report across the hierarchy

set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc say {text} { puts "clock_report: $text" }

proc fail {text} {
  say "FAIL, $text"
  exit 1
}

set report [setting CLOCK_REPORT]
set insertion_limit(core) 650.0
set skew_limit(core) 120.0
set skew_limit(partition) 60.0
set insertion_limit(lane) 380.0
set skew_limit(lane) 60.0

if {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"} {
  fail "ideal clocks have no tree to measure"
}
load_flat_design func SS

# Collect the latency of every sink of one clock
# A sink is a flop or an SRAM clock pin. Clock gates are stages of the tree,
# not sinks. Each latency is taken from the source edge that triggers the
# register, both as the late arrival and as the midpoint of early and late.
# The midpoint serves the skew, so that the SDC's 5% derate on the whole
# tree does not count as spread.
# all_registers lists the registers behind the partitions' clock muxes under
# core_clk as well, although scan_mode at 0 blocks that side of the mux. A
# register is therefore a sink only where the clock reaches its pin in the
# mode's case analysis.
proc sink_latencies {clock} {
  set period [get_property [get_clocks $clock] period]
  set found {}
  set blocked 0
  foreach {edge source} [list rise 0.0 fall [expr {$period / 2.0}]] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_property $pin instance] is_clock_gate]} continue
      set reaching [pin_clocks $pin]
      if {$clock ni $reaching} {
        incr blocked
        continue
      }
      if {[llength $reaching] > 1} {
        fail "[get_full_name $pin] is clocked by [join $reaching {, }] at once"
      }
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no $edge arrival of $clock at [get_full_name $pin]"
      }
      dict set found [get_full_name $pin] [list [expr {$late - $source}] [expr {($early + $late) / 2.0 - $source}]]
    }
  }
  if {![dict size $found]} {
    fail "$clock reaches no register"
  }
  if {$blocked} {
    say "$clock is blocked before $blocked registers that all_registers lists under it"
  }
  return $found
}

# Summarize a set of sinks
# Returns the count, the largest late latency and its pin, and the spread of
# the midpoints with the earliest and latest pins.
proc summary {sinks} {
  set late_pin ""
  set first_pin ""
  set last_pin ""
  dict for {pin times} $sinks {
    lassign $times late middle
    if {$late_pin eq "" || $late > $worst_late} {
      set worst_late $late
      set late_pin $pin
    }
    if {$first_pin eq "" || $middle < $first} {
      set first $middle
      set first_pin $pin
    }
    if {$last_pin eq "" || $middle > $last} {
      set last $middle
      set last_pin $pin
    }
  }
  list [dict size $sinks] $worst_late $late_pin [expr {$last - $first}] $first_pin $last_pin
}

set handle [open $report w]
set misses 0

proc judge {name measured limit detail} {
  global handle misses
  set verdict [expr {$measured > $limit ? "FAIL" : "pass"}]
  if {$measured > $limit} {
    incr misses
  }
  set line [format "%-34s %8.1f ps  limit %5.0f ps  %s" $name $measured $limit $verdict]
  say $line
  puts $handle $line
  puts $handle "    $detail"
}

# Judge core_clk over the whole hierarchy
say "collecting the core_clk sinks"
set core_sinks [sink_latencies core_clk]
lassign [summary $core_sinks] count late late_pin spread first_pin last_pin
set sram_pins [llength [lsearch -all -glob [dict keys $core_sinks] */clk]]
say "core_clk reaches $count sinks, of them $sram_pins SRAM clock pins"
if {$sram_pins != 13} {
  fail "core_clk reaches $sram_pins SRAM clock pins, not 13"
}
judge "core_clk insertion" $late $insertion_limit(core) "latest at $late_pin"
judge "core_clk skew, whole hierarchy" $spread $skew_limit(core) "earliest at $first_pin, latest at $last_pin"

# Break the midpoints down by group
set groups [dict create "top registers" {} "SRAM clock pins" {} "partition registers" {}]
dict for {pin times} $core_sinks {
  if {[string match */clk $pin]} {
    dict set groups "SRAM clock pins" $pin $times
  } elseif {[lindex [split $pin /] 0] in $lane_instances} {
    dict set groups "partition registers" $pin $times
  } else {
    dict set groups "top registers" $pin $times
  }
}
dict for {group sinks} $groups {
  lassign [summary $sinks] count late late_pin spread first_pin last_pin
  set line [format "%-20s %6d sinks, midpoints %6.1f to %6.1f ps" $group $count \
    [lindex [dict get $sinks $first_pin] 1] [lindex [dict get $sinks $last_pin] 1]]
  say "    $line"
  puts $handle "    $line"
}

# Judge core_clk inside each partition
foreach instance $lane_instances {
  set inside [dict filter $core_sinks key $instance/*]
  if {![dict size $inside]} {
    fail "core_clk reaches no register in $instance"
  }
  lassign [summary $inside] count late late_pin spread first_pin last_pin
  judge "core_clk skew in $instance" $spread $skew_limit(partition) "$count sinks, earliest at $first_pin, latest at $last_pin"
}

# Judge each lane clock
foreach lane {0 1 2 3} {
  say "collecting the lane_clk$lane sinks"
  set lane_sinks [sink_latencies lane_clk$lane]
  set outside [dict filter $lane_sinks key u_lane$lane/*]
  if {[dict size $outside] != [dict size $lane_sinks]} {
    fail "lane_clk$lane reaches registers outside u_lane$lane"
  }
  lassign [summary $lane_sinks] count late late_pin spread first_pin last_pin
  judge "lane_clk$lane insertion" $late $insertion_limit(lane) "$count sinks, latest at $late_pin"
  judge "lane_clk$lane skew" $spread $skew_limit(lane) "earliest at $first_pin, latest at $last_pin"
}

close $handle
say "report in $report"
if {$misses} {
  say "FAIL, $misses figures over their limits"
  exit 1
}
say "pass"
