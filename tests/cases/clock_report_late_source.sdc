# Top functional constraints with 700 ps of source latency on core_clk
source constraints/bacq_top_func.sdc
source constraints/bacq_top_func_inside.sdc
set_clock_latency -source 700 [get_clocks core_clk]
