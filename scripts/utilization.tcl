# Utilization of one level

set platform $::env(FLOW_HOME)/platforms/asap7
set limit 62.0
set sram_master fakeram_256x128
set partition_master bacq_lane

proc say {text} { puts "utilization: $text" }

proc fail {text} {
  say "FAIL, $text"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable file"
  }
  return $::env($name)
}

set def [input_file UTILIZATION_DEF]

# Read the kit and the abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
if {[info exists ::env(UTILIZATION_LANE_LEF)] && $::env(UTILIZATION_LANE_LEF) ne ""} {
  read_lef [input_file UTILIZATION_LANE_LEF]
}
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} { expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu} }

# Sum the cells, taps, SRAMs and partitions
# Filler and decap cells are left out, because they only take what the
# placement left free.
set cells 0.0
set taps 0.0
set srams 0.0
set sram_count 0
set partitions 0.0
set partition_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  if {$name eq $sram_master} {
    set srams [expr {$srams + $size}]
    incr sram_count
  } elseif {$name eq $partition_master} {
    set partitions [expr {$partitions + [area [$inst getBBox]]}]
    incr partition_count
  } elseif {[string match TAPCELL* $name]} {
    set taps [expr {$taps + $size}]
  } else {
    set cells [expr {$cells + $size}]
  }
}
say [format "%s from %s" [$block getName] $def]
say [format "cells %.1f um2, taps %.1f um2" $cells $taps]

# Divide by the level's own area
switch [$block getName] {
  bacq_lane {
    set room [area [$block getCoreArea]]
    say [format "core %.1f um2" $room]
  }
  bacq_top {
    if {$sram_count != 13 || $partition_count != 4} {
      fail "found $sram_count SRAMs and $partition_count partitions, not 13 and 4"
    }
    set die [area [$block getDieArea]]
    set room [expr {$die - $partitions}]
    say [format "SRAMs %.1f um2, die %.1f um2 less partitions %.1f um2" $srams $die $partitions]
  }
  default {
    fail "[$block getName] is neither bacq_lane nor bacq_top"
  }
}
if {$room <= 0} {
  fail "the level has no area"
}
set used [expr {100.0 * ($cells + $taps + $srams) / $room}]
if {$used > $limit} {
  fail [format "%s at %.1f%%, over the limit of %.0f%%" [$block getName] $used $limit]
}
say [format "pass, %s at %.1f%%, limit %.0f%%" [$block getName] $used $limit]
