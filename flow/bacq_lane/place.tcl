# Lane partition detailed placement

source flow/plan.tcl
source flow/bacq_lane/config.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/timing_report.tcl
source flow/common/port_buffers.tcl
set_thread_count 4
load_stage $folder scan_stitch $sdc

# Buffer every port
# The ADC inputs otherwise reach their capture flops straight from the pins,
# and sign-off wants a buffer between each port and the logic.
buffer_every_port $port_buffer

# Repair slew, capacitance and fan-out
# scan_en reaches every scan flop and gets its buffer tree here. The case
# analysis on scan_en and scan_mode is lifted for the repair and then read
# again, because the timer gives a held net no slew while sign-off checks
# those nets too.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
read_sdc $sdc
estimate_parasitics -placement

# Repair setup
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement

report_stage $folder place
save_stage $folder place
