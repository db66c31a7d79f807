# Top functional constraints with 400 ps more setup uncertainty on core_clk
source constraints/bacq_top_func.sdc
source constraints/bacq_top_func_inside.sdc
set_clock_uncertainty -setup 421 [get_clocks core_clk]
