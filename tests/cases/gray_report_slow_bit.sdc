# Top functional constraints with one slow Gray pointer flop in lane 1
source constraints/bacq_top_func.sdc
source constraints/bacq_top_func_inside.sdc
set_timing_derate -late -cell_delay 20 [get_cells -regexp {u_lane1/u_elastic\.write_gray\[2\].*}]
