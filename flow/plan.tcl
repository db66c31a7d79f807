# Die and partition geometry

# Round to the 1 nm database unit
proc nm {expression} {
  set value [uplevel 1 [list expr $expression]]
  expr {round($value * 1000) / 1000.0}
}

# Kit grids
set site_width  0.054
set row_height  0.27
set m5_pitch    0.048
set m5_offset   0.012

# Hard macro origins sit on this grid, so the sites and the M1 to M6 tracks
# inside a partition line up with those of the top.
set macro_grid_x 0.432
set macro_grid_y 0.192

# Partition outline
set lane_width       [nm {455 * $macro_grid_x}]
set lane_height      [nm {355 * $row_height}]
set lane_core_inset  [nm {2 * $row_height}]
set lane_channel     [nm {18 * $macro_grid_x}]
set lane_pitch       [nm {$lane_width + $lane_channel}]
set lane_north_halo  1.08

# The partition keeps this much of its south edge free of its own M6 signals,
# because the top routes its east-bound nets there.
set lane_m6_free 30.0

# Die
# Four rows over the partitions, clear of their halo, hold the buffers of the
# north ports, and the core ends 0.808 um below the die edge. Tap insertion
# drops a band of fewer than four rows there when it cuts the rows.
set strip_height [nm {584 * $macro_grid_y}]
set core_edge_inset [nm {20 * $site_width}]
set core_south   [nm {5 * $row_height}]
set north_buffer_rows 4
set north_buffer_south [nm {$row_height * ceil(($strip_height + $lane_height + $lane_north_halo) / $row_height)}]
set core_north   [nm {$north_buffer_south + $north_buffer_rows * $row_height}]
set die_height   [nm {$core_north + 0.808}]
set lane_north_gap [nm {$die_height - $strip_height - $lane_height}]
set die_width    [nm {$macro_grid_x * round(4 * $die_height / $macro_grid_x)}]

# Partition origins, lane 0 at the west, all R0
set lane_west_margin [nm {3 * $macro_grid_x}]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_origin($lane) [list [nm {$lane_west_margin + $lane * $lane_pitch}] $strip_height]
}
set east_column_x     [nm {$lane_west_margin + 3 * $lane_pitch + $lane_width}]
set east_column_width [nm {$die_width - $east_column_x}]

# SRAM block
# The SRAMs stand upright with their pins on the west edge (R0) or, mirrored,
# on the east edge (MY). Each pair faces a shared pin channel, which is wide
# enough for rows of the short-row limit after the macro halos.
set sram_master   fakeram_256x128
set sram_width    16.72
set sram_height   84.0
set sram_channel  [nm {38 * $macro_grid_x}]
set sram_gap      [nm {5 * $macro_grid_x}]
set sram_south_y  $core_south

# Units from west to east, each a mirrored pair or SRAM 0 alone in the
# middle. Beat 0 lies at the east end, nearest the tap pins, and the three
# SRAMs of each beat pair sit side by side.
set sram_units {{12 11} {10 9} {8 7} {0} {6 5} {4 3} {2 1}}

set sram_block_width [nm {-$sram_gap}]
foreach unit $sram_units {
  set sram_block_width [nm {$sram_block_width + [llength $unit] * $sram_width + $sram_channel + $sram_gap}]
}
set sram_block_west [nm {$macro_grid_x * round(($die_width - $sram_block_width) / 2 / $macro_grid_x)}]
set sram_block_east [nm {$sram_block_west + $sram_block_width}]

# Slot of every SRAM: west edge, orientation and its channel's west edge
set x $sram_block_west
foreach unit $sram_units {
  if {[llength $unit] == 2} {
    lassign $unit west east
    set sram_slot($west) [list $x MY [nm {$x + $sram_width}]]
    set sram_slot($east) [list [nm {$x + $sram_width + $sram_channel}] R0 [nm {$x + $sram_width}]]
    set x [nm {$x + 2 * $sram_width + $sram_channel + $sram_gap}]
  } else {
    set sram_slot($unit) [list [nm {$x + $sram_channel}] R0 $x]
    set x [nm {$x + $sram_width + $sram_channel + $sram_gap}]
  }
}
unset x

# Shortest row kept beside a macro
set short_row_limit 14.0

# Partition north pins
# Pin centres sit on M5 tracks, ten tracks apart, with the lane clock and
# reset between the two halves of adc_data. The top's north pins use the same
# offsets from the partition origin.
set lane_pin_step [nm {10 * $m5_pitch}]
set lane_north_pins {}
for {set bit 0} {$bit < 128} {incr bit} { lappend lane_north_pins "adc_data\[$bit\]" }
lappend lane_north_pins lane_clk lane_rst_n
for {set bit 128} {$bit < 256} {incr bit} { lappend lane_north_pins "adc_data\[$bit\]" }
set lane_north_first [nm {$m5_offset + $m5_pitch * \
  round(($lane_width - [llength $lane_north_pins] * $lane_pin_step) / 2.0 / $m5_pitch)}]

proc lane_north_pin_x {index} {
  global lane_north_first lane_pin_step
  nm [expr {$lane_north_first + $index * $lane_pin_step}]
}

# Routing layers
set lane_top_layer     M6
set top_min_layer      M2
set top_top_layer      M7
set lane_pin_layer     M5
set east_pin_layers    {M4 M6}
set south_pin_layer    M5
