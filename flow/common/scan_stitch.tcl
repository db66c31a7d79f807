# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the root of a flop's clock
# Walk up through clock gates, buffers and inverters to the cell or port that
# starts the tree. Flops behind one root shift together without a lockup.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unclocked
}

# Return the net on an output pin, making one if the pin is open
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops with tree, edge and place
# Falling-edge flops go first in each tree, so that every edge change in a
# chain is a fall followed by a rise, which needs no lockup. The core_clk tree
# comes last, so that every change of tree is a rising-edge flop into a
# rising-edge flop, which a lockup latch open while the clock is low covers.
# A lockup in front of a falling-edge flop would race it instead. A level
# with rising-edge flops alone may put the core_clk tree first
# (scan_root_first), so that every chain starts on it beside its scan_in port.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set last [expr {$root eq $scan_clock_root}]
  if {[info exists scan_root_first] && $scan_root_first} {
    set last [expr {!$last}]
  }
  set edge [expr {[string match SDFL* $master] ? 0 : 1}]
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($scan_band_height * $dbu))}]
  set sweep [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $root $edge $band $sweep $inst $last]
}
# Tcl sorts are stable, so the last sort decides first.
set flops [lsort -integer -index 3 $flops]
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -index 0 $flops]
set flops [lsort -integer -index 5 $flops]
set total [llength $flops]
set length [expr {($total + $scan_chains - 1) / $scan_chains}]
puts "scan stitch: $total flops in $scan_chains chains of at most $length"
if {$length > $scan_chain_limit} {
  error "scan stitch: $length flops a chain is over the limit of $scan_chain_limit"
}

# Keep synchronizer first stages off the chain ends
# A first stage samples a foreign clock, so a chain that starts or ends there
# would carry a metastable value into the scan ports. Swap such an end with
# the nearest flop of the chain that is not one.
proc first_stage {entry} {
  string match $::sync_first_stage [[lindex $entry 4] getName]
}
proc clear_end {chain position step} {
  if {![first_stage [lindex $chain $position]]} {
    return $chain
  }
  for {set other [expr {$position + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
    if {![first_stage [lindex $chain $other]]} {
      set end [lindex $chain $position]
      lset chain $position [lindex $chain $other]
      lset chain $other $end
      return $chain
    }
  }
  error "scan stitch: a chain holds nothing but synchronizer first stages"
}

# Splice each other tree's run into the first run where it lies
# The sort puts a chain's runs one after another, and the first flop of a
# run can lie hundreds of microns from where the run before ended. That hop
# crosses clocks behind a lockup and is bounded like any other crossing. So
# a later run of rising-edge flops goes between the two rising-edge flops of
# the first run that are nearest its ends, turned round where that is
# shorter, and both changes of tree get short hops.
proc flop_distance {first second} {
  lassign [[lindex $first 4] getLocation] x1 y1
  lassign [[lindex $second 4] getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
proc splice_runs {members} {
  set runs {}
  set run {}
  foreach entry $members {
    if {[llength $run] > 0 && [lrange [lindex $run end] 0 1] ne [lrange $entry 0 1]} {
      lappend runs $run
      set run {}
    }
    lappend run $entry
  }
  lappend runs $run
  set base [lindex $runs 0]
  set tail {}
  foreach run [lrange $runs 1 end] {
    if {[lindex $run 0 1] != 1 || [lindex $base 0 1] != 1} {
      set tail [concat $tail $run]
      continue
    }
    set best ""
    for {set position 0} {$position < [llength $base] - 1} {incr position} {
      set before [lindex $base $position]
      set after [lindex $base [expr {$position + 1}]]
      set gap [flop_distance $before $after]
      foreach candidate [list $run [lreverse $run]] {
        set cost [expr {[flop_distance $before [lindex $candidate 0]] + [flop_distance [lindex $candidate end] $after] - $gap}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $position $candidate]
        }
      }
    }
    if {$best eq ""} {
      set tail [concat $tail $run]
      continue
    }
    lassign $best cost position candidate
    set base [concat [lrange $base 0 $position] $candidate [lrange $base [expr {$position + 1}] end]]
    puts "scan stitch: a run of [llength $run] flops on [lindex $run 0 0] spliced in after flop $position"
  }
  concat $base $tail
}

# Stitch each chain
set scan_mode_net [$block findNet scan_mode]
set lockup [[ord::get_db] findMaster $lockup_master]
set gate [[ord::get_db] findMaster $scan_gate_master]
set lockups 0
set report [open $folder/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {[info exists scan_splice_runs] && $scan_splice_runs} {
    set members [splice_runs $members]
  }
  set members [clear_end $members 0 1]
  set members [clear_end $members [expr {[llength $members] - 1}] -1]

  # Feed the first flop from scan_in
  set port [$block findBTerm "scan_in\[$chain\]"]
  set feed [$port getNet]
  if {$feed eq "NULL"} {
    set feed [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $feed
  }

  set previous ""
  set chain_lockups 0
  foreach entry $members {
    lassign $entry root edge band sweep inst
    if {$previous ne "" && [lindex $previous 0] ne $root} {
      # Hold the bit through the high phase, because the next flop's tree
      # may arrive later than the launching one's in shift.
      set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$chain_lockups"]
      set launch [lindex $previous 4]
      [$latch findITerm D] connect $feed
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set feed [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $feed
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      incr chain_lockups
    }
    [$inst findITerm SI] connect $feed
    set feed [output_net $inst QN]
    set previous $entry
  }
  incr lockups $chain_lockups

  # Gate scan_out with scan_mode
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  set and [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
  [$and findITerm A] connect $feed
  [$and findITerm B] connect $scan_mode_net
  set out [odb::dbNet_create $block "scan_out_$chain"]
  [$and findITerm Y] connect $out
  $port connect $out
  $and setLocation {*}[[lindex $members end 4] getLocation]
  $and setPlacementStatus PLACED

  set first [[lindex $members 0 4] getName]
  set last [[lindex $members end 4] getName]
  set line "chain $chain: [llength $members] flops, $chain_lockups lockups, first $first, last $last"
  puts $report $line
  puts "scan stitch: $line"
}
close $report
puts "scan stitch: $lockups lockup latches"
