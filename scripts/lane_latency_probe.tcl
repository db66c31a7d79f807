# Lane clock latency under two sets of parasitics
#
# Times the routed lane's core_clk registers at SS from the partition's clock
# pin, as its timing views do, once from the routed database's own extraction
# (the one the views are written from) and once from a SPEF given in
# PROBE_SPEF (sign-off's), and prints the mean, 5% and 95% late arrival of
# each. A partition view whose latency differs from sign-off's makes the top's
# tree balance the hierarchy wrongly.

source flow/plan.tcl
source flow/bacq_lane/config.tcl
set kit_corners SS
source flow/common/kit.tcl
set_thread_count 4
read_db $folder/final.odb
set ::clock_tree_built 1
read_sdc $folder/views/bacq_lane_func_view.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

proc report_latency {label} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { continue }
    lappend arrivals $arrival
  }
  set count [llength $arrivals]
  if {$count == 0} { error "probe: no core_clk register has an arrival" }
  set sorted [lsort -real $arrivals]
  puts [format "probe: %s: %d registers, mean late arrival %.1f ps, 5%% %.1f ps, 95%% %.1f ps" \
    $label $count [expr {[tcl::mathop::+ {*}$arrivals] / $count}] \
    [lindex $sorted [expr {$count / 20}]] [lindex $sorted [expr {$count * 19 / 20}]]]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_latency "routed database's own extraction"
if {![file exists $::env(PROBE_SPEF)]} { error "probe: no SPEF at $::env(PROBE_SPEF)" }
read_spef $::env(PROBE_SPEF)
report_latency "[file tail $::env(PROBE_SPEF)]"
