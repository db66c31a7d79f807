# Lane partition settings

source flow/common/hooks.tcl

set design  bacq_lane
set netlist $::env(BUILD)/synth/bacq_lane/synth.v
set folder  $::env(BUILD)/bacq_lane
set sdc     constraints/bacq_lane_func.sdc

# Floorplan
set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     25
set pin_depth        0.4
set south_pin_step   [expr {8 * $m5_pitch}]
set max_utilization  62.0

# Power grid
set rail_width        0.018
set m5_strap_width    0.12
set m5_strap_spacing  0.072
# Each net gets an M5 strap every 112 tracks. At 10.8 um the rails between
# the straps and the via stacks under them left 0.93% of static drop against
# the partition's 0.8% share. Straps every 75 tracks cut the drop further but
# left the datapath 71 ps short of setup after the clock tree.
set m5_strap_pitch    5.376
set m5_strap_offset   2.0
set m6_strap_width    0.288
set m6_strap_spacing  0.096
set m6_strap_pitch    5.4
set m6_strap_offset   1.0

# Port buffers
set port_buffer  BUFx2_ASAP7_75t_L

# Placement
# Keep the cells packed in the larger outline. At 59% utilization a target
# density of 0.72 spread the datapath and placed WNS read -47 ps, against
# -9 to -11 ps at 0.85 to 0.95.
set place_density 0.90

# Scan
set scan_chains       8
set scan_chain_limit  2000
set lockup_master     DLLx1_ASAP7_75t_L
set scan_gate_master  AND2x2_ASAP7_75t_L
set sync_first_stage  {*stage1_q*}
set scan_clock_root   core_clk
set scan_band_height  5.4

# Clock trees
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_skew_aim     45
set setup_margin       5

# Hold
# Flat timing reads hold inside a partition 4 to 6 ps worse than the
# partition alone, so the repair keeps that much in hand.
set shift_sdc    constraints/bacq_lane_shift.sdc
set hold_margin  6
set eco_hold_margin  2
# The routed repair keeps 5% of each slew limit in hand, because the placed
# estimate reads some nets a few percent under their extracted slew.
set eco_slew_margin  5

# Fill
# Each threshold needs fillers of its own implant.
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
