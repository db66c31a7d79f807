# Routed skew ECO of bacq_top
#
# The threshold ECO cannot mend a path whose cells are all SLVT already, nor a
# port buffer, which the repairs keep. This stage takes each register that
# still ends within eco_skew_margin of its setup limit at SS and, where its own
# paths out and its hold at every functional scene can spare the time, delays
# its clock by one small clock buffer next to it. An output port path that
# misses gets the SLVT twin of its port buffer, which keeps the buffer's size
# and outline. The check sessions time the result from the DEF's extraction
# in both modes, swap cells on paths still near their limit for their SLVT
# twins, and fail the stage on any hold miss.

source [file join [file dirname [info script]] config.tcl]
source [file join $flow_root flow common timing_report.tcl]

# A BUFx4 in front of one clock pin took 15 ps of hold at FF from the scan
# input of a register in the first trial, and about as much at SS. A register
# keeps eco_skew_delay on its paths out and eco_skew_hold at its data and scan
# inputs, and stays within eco_skew_mean_reach of the mean clock arrival, so
# that sign-off finds port registers within 30 ps of it.
set eco_skew_margin 3
set eco_skew_buffer BUFx4_ASAP7_75t_SL
set eco_skew_delay 20
set eco_skew_hold 18
set eco_skew_mean_reach 10

# A register whose scan input alone lacks that hold takes a BUFx2 on its scan
# input too, which adds about eco_skew_scan_credit at FF. Shift setup has
# hundreds of picoseconds to spare.
set eco_skew_scan_buffer BUFx2_ASAP7_75t_L
set eco_skew_scan_credit 8
set eco_skew_swap_margin 5
set step $::env(TOP_STEP)

if {$step eq "edit"} {
  read_db [file join $results 6_eco_vt.odb]
  read_scenes func
  set_propagated_clock [all_clocks]
  read_routed_parasitics func $::env(TOP_SPEF)
  report_setup_by_scene before
  report_hold_by_scene before

  # Mean core_clk arrival at the registers
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { continue }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set mean [expr {$sum / $count}]
  puts [format "flow: mean core_clk arrival %.1f ps over %d registers" $mean $count]

  # Choose the remedy for each end near its limit
  set block [ord::get_db_block]
  set delayed {}
  set scan_buffered {}
  set swapped {}
  set paths [find_timing_paths -path_delay max -scenes ss_func -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $eco_skew_margin]
  foreach path $paths {
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set name [get_full_name $end]
    if {[get_property $end is_port]} {
      set driver ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} { set driver [get_cells -of_objects $pin] }
      }
      set inst [$block findInst [get_full_name $driver]]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUFx\w+)_ASAP7_75t_(L|R)$} $master -> stem]} {
        puts "flow: $name ends [format %.1f $slack] ps, its buffer $master has no faster twin"
        continue
      }
      $inst setDoNotTouch 0
      replace_cell $driver ${stem}_ASAP7_75t_SL
      $inst setDoNotTouch 1
      lappend swapped [$inst getName]
      puts "flow: $name ends [format %.1f $slack] ps, port buffer [$inst getName] to ${stem}_ASAP7_75t_SL"
      continue
    }
    set cell [get_cells -of_objects $end]
    set cell_name [get_full_name $cell]
    set clock_pin [get_pins -quiet $cell_name/CLK]
    if {$clock_pin eq "" || [lsearch -exact $delayed $cell_name] >= 0} { continue }

    # Leave clock gates alone, since their clock feeds a whole branch
    if {[string match ICG* [get_property $cell ref_name]]} {
      puts "flow: $name ends [format %.1f $slack] ps, a clock gate, kept"
      continue
    }
    set reasons {}
    set scan_short 0
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival - $mean > $eco_skew_mean_reach} {
      lappend reasons [format "clock %.1f ps after the mean" [expr {$arrival - $mean}]]
    }
    set out [find_timing_paths -path_delay max -scenes ss_func -from $clock_pin]
    if {$out ne "" && [get_property $out slack] < $eco_skew_delay + $eco_skew_margin} {
      lappend reasons [format "paths out keep %.1f ps" [get_property $out slack]]
    }
    foreach scene {ss_func ff_func} {
      foreach input {D SI} {
        set pin [get_pins -quiet $cell_name/$input]
        if {$pin eq ""} { continue }
        set hold [find_timing_paths -path_delay min -scenes $scene -to $pin]
        if {$hold eq "" || [get_property $hold slack] >= $eco_skew_hold} { continue }
        if {$input eq "SI" && [get_property $hold slack] >= $eco_skew_hold - $eco_skew_scan_credit} {
          set scan_short 1
          continue
        }
        lappend reasons [format "%s hold at %s %.1f ps" $input $scene [get_property $hold slack]]
      }
    }
    if {[llength $reasons] > 0} {
      puts "flow: $name ends [format %.1f $slack] ps, clock kept: [join $reasons {, }]"
      continue
    }
    lappend delayed $cell_name
    if {$scan_short} {
      lappend scan_buffered $cell_name
      puts "flow: $name ends [format %.1f $slack] ps, clock delayed, scan input buffered"
    } else {
      puts "flow: $name ends [format %.1f $slack] ps, clock delayed"
    }
  }

  # Put a clock buffer in front of each chosen register
  use_extraction_rules [file join $platform_dir rcx_patterns.rules]
  global_route -start_incremental

  # Size up the weak buffers of paths beyond the clock's reach
  # A buffer that the routed repair put on a long wire can be too small once the
  # wire is routed. On top_ls_7 two BUFx2 drove the wires of a path into SRAM 12
  # at slews of 106 and 170 ps, and the path ended 38.0 ps short. Each buffer
  # below BUFx6f on a path that misses by more than eco_skew_margin, whose output
  # slew exceeds eco_size_slew, takes the BUFx6f of its threshold, and the
  # legalizer and the router make room for it.
  set eco_size_slew 80
  set resized 0
  foreach path [find_timing_paths -path_delay max -scenes ss_func -group_path_count 50 \
    -endpoint_path_count 1 -slack_max [expr {-$eco_skew_margin}]] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} { continue }
      if {[get_property $pin slew_max] < $eco_size_slew} { continue }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master -> drive vt] || $drive >= 6} { continue }
      set inst [$block findInst [get_full_name $cell]]
      if {[$inst isDoNotTouch]} { continue }
      set slew [get_property $pin slew_max]
      replace_cell $cell BUFx6f_ASAP7_75t_$vt
      incr resized
      puts [format "flow: %s, slew %.1f ps on the path to %s, %s to BUFx6f_ASAP7_75t_%s" [$inst getName] \
        $slew [get_full_name [get_property $path endpoint]] $master $vt]
    }
  }
  puts "flow: skew ECO sized up $resized buffers"
  set master [[ord::get_db] findMaster $eco_skew_buffer]
  set index 0
  foreach cell_name $delayed {
    set inst [$block findInst $cell_name]
    set clock_iterm [$inst findITerm CLK]
    set tree_net [$clock_iterm getNet]
    set buffer [odb::dbInst_create $block $master skew_buffer_$index]
    set net [odb::dbNet_create $block skew_clock_$index]
    $net setSigType CLOCK
    $clock_iterm disconnect
    $clock_iterm connect $net
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $buffer setOrient [$inst getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  set master [[ord::get_db] findMaster $eco_skew_scan_buffer]
  set index 0
  foreach cell_name $scan_buffered {
    set inst [$block findInst $cell_name]
    set scan_iterm [$inst findITerm SI]
    set chain_net [$scan_iterm getNet]
    set buffer [odb::dbInst_create $block $master skew_scan_buffer_$index]
    set net [odb::dbNet_create $block skew_scan_$index]
    $scan_iterm disconnect
    $scan_iterm connect $net
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    $buffer setOrient [$inst getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "flow: skew ECO delayed [llength $delayed] clocks, buffered [llength $scan_buffered] scan inputs,\
    swapped [llength $swapped] port buffers"
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [file join $results reports 6_eco_skew_drc.rpt] -verbose 1
  set violations [route_violations]
  puts "route: skew ECO left $violations violations"
  report_top_stage eco_skew
  save_top_stage 6_eco_skew
} else {
  # Time the result from the DEF's extraction
  set mode $::env(TOP_MODE)
  read_db [file join $results 6_eco_skew.odb]
  read_scenes $mode
  set_propagated_clock [all_clocks]
  read_routed_parasitics $mode $::env(TOP_SPEF)
  report_setup_by_scene extracted
  report_hold_by_scene extracted

  # Swap the cells of paths that the new wires left near their limit
  # Legalizing the new buffers moves cells beside them, and on top_ls_1 an
  # SRAM write path of LVT and RVT cells, 5 ps clear before, ended 5 ps short.
  # Twins keep the wires, so this extraction stays valid for the result.
  if {$mode eq "func"} {
    set swapped [swap_near_paths $eco_skew_swap_margin 4]
    puts "flow: skew ECO check swapped $swapped cells"
    report_setup_by_scene swapped
    report_hold_by_scene swapped
  }
  report_checks -path_delay max -scenes ss_$mode -group_path_count 5 -format end
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {[worst_slack -min -scene $name] < 0} {
      error "skew ECO: hold misses in $name"
    }
  }
  if {$mode eq "func"} {
    report_top_stage eco_skew
    save_top_stage 6_eco_skew
  }
}
