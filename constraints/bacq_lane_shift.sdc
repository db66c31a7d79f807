# Lane partition, scan shift mode

# Define the shift clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Select scan shift mode
# Hold scan_mode high so that the clock mux in front of the lane tree passes
# core_clk, every flop of the partition shifts on it, and the scan outputs
# pass the chain ends.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high so that every clock gate is open and every scan flop
# takes SI.
set_case_analysis 1 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Budget every timed port
# lane_clk reaches only the deselected side of the clock mux in shift, so it
# is budgeted as a plain input.
set shift_side [at_mean_arrival core_clk]
set shift_inputs [get_ports {lane_clk adc_data* core_rst_n scan_in* cfg_valid cfg_data* coef_* search_open}]
set shift_outputs [all_outputs]
set_input_delay {*}$shift_side -max 1500 $shift_inputs
set_input_delay {*}$shift_side -min 0 $shift_inputs
set_output_delay {*}$shift_side -max 1500 $shift_outputs
set_output_delay {*}$shift_side -min 0 $shift_outputs

# Bound the lane reset
# lane_rst_n is asynchronous and reaches only its reset synchronizer. Bound its
# wire to 711 ps as in functional mode and drop the hold check.
set_max_delay 711 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
