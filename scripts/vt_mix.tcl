# Threshold voltage mix

set platform $::env(FLOW_HOME)/platforms/asap7
set limit 28.0
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}

proc say {text} { puts "vt_mix: $text" }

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

set lane_netlist [input_file VT_LANE_NETLIST]
set top_netlist [input_file VT_TOP_NETLIST]

# Link both levels
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
say "linking $top_netlist with $lane_netlist"
read_verilog $lane_netlist
read_verilog $top_netlist
link_design -hier bacq_top

# Count the cells of each level by threshold
# Taps, fillers and decaps are physical only and the SRAMs have no
# threshold, so none of them counts.
foreach level [concat $lane_instances top] {
  foreach vt {LVT RVT SLVT} {
    set count($level,$vt) 0
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [string match fakeram* $master]} continue
  switch -regexp $master {
    {_ASAP7_75t_SL$} { set vt SLVT }
    {_ASAP7_75t_L$} { set vt LVT }
    {_ASAP7_75t_R$} { set vt RVT }
    default { fail "no threshold in the name of $master ([$inst getName])" }
  }
  set level top
  regexp {^(u_lane[0-3])/} [$inst getName] -> level
  incr count($level,$vt)
}

# Judge each level and the whole design
set misses 0
proc judge {name lvt rvt slvt} {
  global limit misses
  set total [expr {$lvt + $rvt + $slvt}]
  if {$total == 0} {
    fail "$name has no cells"
  }
  set share [expr {100.0 * $slvt / $total}]
  set verdict [expr {$share > $limit ? "FAIL" : "pass"}]
  if {$share > $limit} {
    incr misses
  }
  say [format "%-8s %7d cells: LVT %6d, RVT %6d, SLVT %6d (%.1f%%, limit %.0f%%)  %s" \
    $name $total $lvt $rvt $slvt $share $limit $verdict]
}
foreach level [concat $lane_instances top] {
  judge $level $count($level,LVT) $count($level,RVT) $count($level,SLVT)
}
foreach vt {LVT RVT SLVT} {
  set whole($vt) 0
  foreach level [concat $lane_instances top] {
    incr whole($vt) $count($level,$vt)
  }
}
judge design $whole(LVT) $whole(RVT) $whole(SLVT)
if {$misses} {
  say "FAIL, $misses shares over the limit"
  exit 1
}
say "pass"
