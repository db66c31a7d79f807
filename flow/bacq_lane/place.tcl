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
# scan_en reaches every scan flop and gets its buffer tree here.
estimate_parasitics -placement
repair_design

# Repair setup
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement

report_stage $folder place
save_stage $folder place
