# Channels between partitions

set platform $::env(FLOW_HOME)/platforms/asap7
set limit 10.0

proc say {text} { puts "channels: $text" }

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

set def [input_file CHANNELS_DEF]
set lane_lef [input_file CHANNELS_LANE_LEF]

# Read the top's layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $lane_lef
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "[$block getName] from $def"

# Order the partitions from west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bacq_lane"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
}
if {[llength $partitions] != 4} {
  fail "found [llength $partitions] partitions, not 4"
}
set partitions [lsort -integer -index 0 $partitions]

# Measure each channel
# Neighbours must also overlap in y, or the gap between them is no channel.
set misses 0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lassign $west west_x0 west_x1 west_y0 west_y1 west_name
  lassign $east east_x0 east_x1 east_y0 east_y1 east_name
  set width [expr {double($east_x0 - $west_x1) / $dbu}]
  set overlap [expr {min($west_y1, $east_y1) - max($west_y0, $east_y0)}]
  if {$overlap <= 0} {
    say "FAIL  $west_name and $east_name do not face each other"
    incr misses
  } elseif {$width < 0 || $width > $limit} {
    say [format "FAIL  %s to %s: %.3f um, limit %.0f um" $west_name $east_name $width $limit]
    incr misses
  } else {
    say [format "pass  %s to %s: %.3f um, limit %.0f um" $west_name $east_name $width $limit]
  }
}
if {$misses} {
  say "FAIL, $misses channels out of bounds"
  exit 1
}
say "pass"
