# Port buffers

# List the ports that the loaded constraints define clocks on
proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# List the ports that lack a buffer of their own
# An input must drive exactly one buffer and an output must be driven by
# exactly one, with nothing else on the port's net. Clock inputs are left to
# the root buffers of their trees.
proc unbuffered_ports {} {
  set clocks [clock_ports]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {$name in $clocks} continue
    set iterms [$net getITerms]
    set buffered 0
    if {[llength $iterms] == 1} {
      set iterm [lindex $iterms 0]
      set master [[$iterm getInst] getMaster]
      set wanted [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      set buffered [expr {$wanted && [string match BUFx* [$master getName]]}]
    }
    if {!$buffered} {
      lappend found $name
    }
  }
  return $found
}

# Buffer every signal port and keep the buffers
# buffer_ports skips the ports that case analysis holds constant (scan_en,
# scan_mode and the gated scan outputs), so those get theirs from
# insert_buffer. The buffers are kept from the later repairs, which would
# otherwise remove or merge them.
proc buffer_every_port {buffer} {
  buffer_ports -inputs -buffer_cell $buffer
  buffer_ports -outputs -buffer_cell $buffer
  foreach name [unbuffered_ports] {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name port_buffer
  }
  set missing [unbuffered_ports]
  if {[llength $missing] > 0} {
    error "port buffers: [llength $missing] ports without a buffer: [lrange $missing 0 9]"
  }

  set clocks [clock_ports]
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $clocks} continue
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
    incr count
  }
  puts "flow: $count ports buffered with $buffer"
}
