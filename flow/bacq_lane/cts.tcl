# Lane partition clock trees

source flow/plan.tcl
source flow/bacq_lane/config.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/timing_report.tcl
source flow/common/clock_report.tcl
set_thread_count 4
load_stage $folder place $sdc

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is far above M5's 19, which
# the trees run on, and would overstate the insertion delay.
set_wire_rc -clock -layer M5

# Build both trees
# lane_clk is traced through u_lane_clock_mux, core_clk straight from its
# port. The skew bound is tighter than the 60 ps budget, so the registers
# at the ports stay within 30 ps of each clock's mean arrival.
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer
build_clock_tree $clock_skew_aim -apply_ndr root_only
estimate_parasitics -placement
report_clock_tree $folder cts_tree {scan_en scan_mode}

# Repair slew after the tree, scan enables free as in placement
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design

# Re-apply the port budgets against the built trees
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Repair setup after the tree
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

report_clock_tree $folder cts {scan_en scan_mode}
report_stage $folder cts
save_stage $folder cts
