# Top, functional mode

# Define the clocks
create_clock -name core_clk -period 711.111 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 711.111 [get_ports lane_clk$lane]
}
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Select functional mode
# Hold scan_mode low so that the clock muxes pass lane_clk0 to lane_clk3 and
# hclk to their trees and the scan outputs stay at 0.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that every clock gate follows its functional enable and
# every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]
# Hold the partitions' scan outputs at 0. Each partition ANDs its chain ends
# with scan_mode, so they stay low in this mode, but its functional timing
# view has no arc to them, and without the constant the top's scan_out[8] to
# scan_out[39] would be outputs with no path to time. The flat timing check
# sees inside the partitions and finds the same constant there.
set_case_analysis 0 [get_pins u_lane*/scan_out*]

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

# Budget the ADC inputs
# The ADC data sheet counts from each forwarded clock's rising edge at its pin,
# so these delays take no reference pin.
foreach lane {0 1 2 3} {
  set_input_delay -clock lane_clk$lane -max 285 [get_ports adc_data$lane*]
  set_input_delay -clock lane_clk$lane -min 40 [get_ports adc_data$lane*]
}

# Budget the equalizer ports
set core_side [at_mean_arrival core_clk]
set equalizer_inputs [get_ports eq_* -filter "direction == input"]
set equalizer_outputs [get_ports eq_* -filter "direction == output"]
set_input_delay {*}$core_side -max 285 $equalizer_inputs
set_input_delay {*}$core_side -min 0 $equalizer_inputs
set_output_delay {*}$core_side -max 285 $equalizer_outputs
set_output_delay {*}$core_side -min 0 $equalizer_outputs

# Budget the MAC ports
set mac_inputs [get_ports mac_* -filter "direction == input"]
set mac_outputs [get_ports mac_* -filter "direction == output"]
set_input_delay {*}$core_side -max 355 $mac_inputs
set_input_delay {*}$core_side -min 0 $mac_inputs
set_output_delay {*}$core_side -max 355 $mac_outputs
set_output_delay {*}$core_side -min 0 $mac_outputs

# Bound the scan inputs
# scan_in reaches only chain inputs, which scan_en holds unused in this mode:
# the equivalence proof of each netlist, with scan_en and scan_mode held at 0,
# shows it reaches no register. It is taken as an asynchronous input, like the
# resets, so its wires to the chain heads of the top (core_clk) and of the
# partitions (lane_clk0 to lane_clk3) are bounded to one core period and
# carry no hold check.
set scan_inputs [get_ports scan_in*]
set_max_delay 711 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# Budget the AHB ports
set bus_side [at_mean_arrival hclk]
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$bus_side -max 1000 $ahb_inputs
set_input_delay {*}$bus_side -min 0 $ahb_inputs
set_output_delay {*}$bus_side -max 1000 $ahb_outputs
set_output_delay {*}$bus_side -min 0 $ahb_outputs

# Bound the asynchronous resets
# core_rst_n, lane_rst_n0 to lane_rst_n3 and hresetn have no relation to any
# clock and reach only reset synchronizers and, for core_rst_n, the gate of
# mac_grant_ready. Bound each wire to one core period and drop the hold check,
# which has no edge to hold to.
set reset_inputs [get_ports {core_rst_n lane_rst_n* hresetn}]
set_max_delay 711 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Bound the reset gate of mac_grant_ready
# mac_grant_ready is ANDed with the core_rst_n pin, so that it is 0 at every
# core_clk edge that core_rst_n leads by 550 ps, the lead that the interface
# gives. The bound takes the MAC's 355 ps output budget, so the block's own
# path gets the rest.
set_max_delay 550 -from [get_ports core_rst_n] -to [get_ports mac_grant_ready]

# The lane_clk and core_clk crossings lie inside the partitions, and no path
# at this level joins a lane clock and core_clk: the partitions' views carry no
# arc from one to the other. Tools that see the partitions' insides
# (synthesis and the flat timing check) read their bounds from
# constraints/bacq_top_func_inside.sdc after this file.

# Bound hclk and core_clk crossings
# The AHB request and acknowledge toggles and both resets pass two-flop
# synchronizers, and the configuration, commands and read data are held
# until a synchronized toggle qualifies them. Bound each path to one core
# period without clock latency and drop hold, since the clocks have no fixed
# phase.
set_max_delay 711 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 711 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
