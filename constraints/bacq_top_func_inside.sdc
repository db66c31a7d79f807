# Top, functional mode: constraints on the partitions' insides
# Read after constraints/bacq_top_func.sdc by the tools that see inside the
# partitions: synthesis of the top and the flat timing check. Layout, the
# hand-off views and sign-off time the top through the partitions' views, in
# which no path joins a lane clock and core_clk, so they read the top's file
# alone.

# Bound lane_clk and core_clk crossings
# Inside each partition the elastic buffer's Gray pointers and the lane reset
# pass two-flop synchronizers, and its words are read only once the
# synchronized write pointer qualifies them. Bound each path to one core
# period without clock latency and drop hold, since the clocks have no fixed
# phase.
foreach lane {0 1 2 3} {
  set_max_delay 711 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_max_delay 711 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}
