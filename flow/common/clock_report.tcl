# Clock tree reports

# Return the latency of a flop's active edge, midway between early and late
proc flop_latency {pin clock} {
  set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  set period [get_property $clock period]
  if {[regexp {^S?DFFL|^SDFL} $master]} {
    set edge fall
    set offset [expr {$period / 2.0}]
  } else {
    set edge rise
    set offset 0.0
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  expr {($early + $late) / 2.0 - $offset}
}

# Collect the flops that launch to or capture from a port
# Ports held by case analysis reach every flop and time nothing, so they
# are left out.
proc port_flops {held} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_property $port is_clock] || [get_name $port] in $held} continue
    lappend inputs $port
  }
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set found [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set found [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $found
}

# Report insertion, skew and the port flops' spread for every clock
proc report_clock_tree {folder stage held} {
  set file $folder/reports/${stage}_clocks.rpt
  set handle [open $file w]
  set ports [port_flops $held]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    set at_ports {}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
      set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
      if {![string match *DF* $master]} continue
      if {$name ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
      set latency [flop_latency $pin $clock]
      set cell [get_full_name [get_cells -of_objects $pin]]
      lappend latencies $latency
      if {[dict exists $ports $cell]} {
        lappend at_ports [list $latency $cell]
      }
    }
    if {![llength $latencies]} {
      puts $handle "$name: no flops"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set spread 0.0
    set worst ""
    foreach entry $at_ports {
      lassign $entry latency cell
      set off [expr {abs($latency - $mean)}]
      if {$off > $spread} {
        set spread $off
        set worst $cell
      }
    }
    set line [format "%s: %d flops, latency %.1f to %.1f ps, mean %.1f, skew %.1f; %d port flops, worst %.1f ps from the mean (%s)" \
      $name [llength $latencies] $low $high $mean [expr {$high - $low}] [llength $at_ports] $spread $worst]
    puts $handle $line
    puts "flow: $stage $line"
  }
  close $handle
  report_clock_skew -digits 1 >> $file
  report_clock_latency -digits 1 >> $file
}
