# Lane partition, functional mode

# Define the clocks
create_clock -name core_clk -period 711.111 [get_ports core_clk]
create_clock -name lane_clk -period 711.111 [get_ports lane_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Select functional mode
# Hold scan_mode low so that the clock mux in front of the lane tree passes
# lane_clk and the scan outputs stay at 0.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that every clock gate follows its functional enable and
# every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Budget the ADC inputs
# The ADC data sheet counts from the forwarded clock's rising edge at the pin,
# so these delays take no reference pin.
set_input_delay -clock lane_clk -max 285 [get_ports adc_data*]
set_input_delay -clock lane_clk -min 40 [get_ports adc_data*]

# Budget the core-side ports
# The top drives every core-side input from a register in the band under the
# partition and takes every output into one, so each side gets half the period.
# scan_in reaches only the chain inputs, which scan_en holds unused here, and
# takes the same budget.
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n cfg_valid cfg_data* coef_* search_open scan_in*}]
set core_outputs [get_ports {sample_* rev_* sum_* slip_event}]
set_input_delay {*}$core_side -max 355 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 355 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# Bound the lane reset
# lane_rst_n is asynchronous and reaches only its reset synchronizer. Bound its
# wire to one core period and drop the hold check, which has no edge to hold to.
set_max_delay 711 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# Bound lane_clk and core_clk crossings
# The elastic buffer's Gray pointers and the lane reset pass two-flop
# synchronizers, and its words are read only once the synchronized write
# pointer qualifies them. Bound each path to one core period without clock
# latency and drop hold, since the clocks have no fixed phase.
set_max_delay 711 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 711 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
