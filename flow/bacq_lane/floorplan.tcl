# Lane partition floorplan

source flow/plan.tcl
source flow/bacq_lane/config.tcl
source flow/common/kit.tcl
source flow/common/stage.tcl
set_thread_count 4
file mkdir $folder/reports

# Read the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $netlist
link_design $design
read_sdc $sdc

# Make the outline and rows
set core_east  [expr {$lane_width - $lane_core_inset}]
set core_north [expr {$lane_height - $lane_core_inset}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $lane_core_inset $lane_core_inset $core_east $core_north]

# Make the kit's routing tracks
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$lane_top_layer -clock M2-$lane_top_layer

# Place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Place the north pins
# The ADC pins lie right under the top's own, in sample order, with the lane
# clock and reset between the two halves.
set north_y [expr {$lane_height - $pin_depth / 2}]
set index 0
foreach name $lane_north_pins {
  place_pin -pin_name $name -layer $lane_pin_layer -pin_size [list 0.024 $pin_depth] \
    -location [list [lane_north_pin_x $index] $north_y]
  incr index
}

# Order the south pins
# The clock and scan pins sit in the middle. The sample stream, reversal and
# sums run west from there, and the second half of the stream, the status,
# configuration and coefficient pins east.
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set south_west [concat [bits sample_data 128] sample_valid sample_swap rev_valid [bits rev_pos 16] \
  sum_valid [bits sum_data 21]]
set south_middle [concat core_clk core_rst_n scan_mode scan_en [bits scan_in 8] [bits scan_out 8]]
set south_east [concat [lrange [bits sample_data 256] 128 end] slip_event search_open cfg_valid \
  [bits cfg_data 4] coef_valid coef_swap [bits coef_dc 10] [bits coef_gain 10] [bits coef_skew 6]]
set south_pins [concat $south_west $south_middle $south_east]

# Place the south pins
# core_clk lands on the M5 track nearest the middle of the edge.
set clock_index [lsearch -exact $south_pins core_clk]
set middle [expr {$m5_offset + $m5_pitch * round(($lane_width / 2 - $m5_offset) / $m5_pitch)}]
set south_y [expr {$pin_depth / 2}]
set index 0
foreach name $south_pins {
  set x [expr {$middle + ($index - $clock_index) * $south_pin_step}]
  place_pin -pin_name $name -layer $lane_pin_layer -pin_size [list 0.024 $pin_depth] -location [list $x $south_y]
  incr index
}

save_stage $folder floorplan
