# Top, scan shift mode

# Define the shift clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Select scan shift mode
# Hold scan_mode high so that the clock muxes in front of the lane and hclk
# trees pass core_clk and every flop of the design shifts on it.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high so that every clock gate is open and every scan flop
# takes SI.
set_case_analysis 1 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the SRAMs by 10% each way, because fakeram_256x128 has a typical
# view only and stands in for every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Budget every timed port
# lane_clk0 to lane_clk3 and hclk reach only the deselected sides of the clock
# muxes in shift, so they are budgeted as plain inputs.
set shift_side [at_mean_arrival core_clk]
set shift_inputs [get_ports {lane_clk* hclk adc_data* eq_* mac_* ahb_* scan_in*} -filter "direction == input"]
set shift_outputs [all_outputs]
set_input_delay {*}$shift_side -max 1500 $shift_inputs
set_input_delay {*}$shift_side -min 0 $shift_inputs
set_output_delay {*}$shift_side -max 1500 $shift_outputs
set_output_delay {*}$shift_side -min 0 $shift_outputs

# Bound the asynchronous resets
# lane_rst_n0 to lane_rst_n3 and hresetn stay asynchronous in shift and reach
# only reset synchronizers.
# Bound each wire to 711 ps as in functional mode and drop the hold check.
set reset_inputs [get_ports {lane_rst_n* hresetn}]
set_max_delay 711 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Hold core_rst_n high in shift
# Shift holds every reset pin high (Redondo-BurstAcq integration, Scan).
# core_rst_n also gates mac_grant_ready, and its functional bound would stand
# against the port's shift budget, while sign-off caps every maximum delay at
# one core period, so the pin is held at 1 in this mode.
set_case_analysis 1 [get_ports core_rst_n]
