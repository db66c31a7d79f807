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
set lane_width       [nm {326 * $macro_grid_x}]
set lane_height      [nm {314 * $row_height}]
set lane_core_inset  [nm {2 * $row_height}]
set lane_channel     [nm {19 * $macro_grid_x}]
set lane_pitch       [nm {$lane_width + $lane_channel}]
set lane_north_gap   1.0

# The partition keeps this much of its south edge free of its own M6 signals,
# because the top routes its east-bound nets there.
set lane_m6_free 30.0

# Die
set strip_height [nm {355 * $macro_grid_y}]
set die_height   [nm {$strip_height + $lane_height + $lane_north_gap}]
set die_width    [nm {1422 * $macro_grid_x}]
set core_side    [nm {20 * $site_width}]

# Rows lie on the die's row grid, so the core's north edge is the first row
# boundary above the partitions.
set core_south   [nm {5 * $row_height}]
set core_north   [nm {567 * $row_height}]

# Partition origins, lane 0 at the west, all R0
set lane_west_margin [nm {3 * $macro_grid_x}]
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_origin($lane) [list [nm {$lane_west_margin + $lane * $lane_pitch}] $strip_height]
}
set east_column_x     [nm {$lane_west_margin + 3 * $lane_pitch + $lane_width}]
set east_column_width [nm {$die_width - $east_column_x}]

# SRAM rows
# The SRAMs are turned a quarter, so the 84 um side lies along x. Columns are
# spaced on the M5 pitch to keep every pin centre on an M5 track.
set sram_master   fakeram_256x128
set sram_length   84.0
set sram_depth    16.72
set sram_gap      [nm {42 * $m5_pitch}]
set sram_pitch    [nm {$sram_length + $sram_gap}]
set sram_west_x   [nm {24 * $m5_pitch}]
set sram_south_y  $core_south
set sram_north_y  [nm {$core_south + 107 * $row_height}]
set sram_channel  [nm {$sram_north_y - $sram_south_y - $sram_depth}]
set logic_band_y  [nm {$sram_north_y + $sram_depth}]

# The south row faces north (R270) and the north row faces south (R90).
set sram_orient(south) R270
set sram_orient(north) R90

# SRAM slots by index
# SRAM 0 sits in the middle of the south row, and the tap SRAMs follow the
# beats from the east end.
set sram_slot(0)  {3 south}
set sram_slot(1)  {6 south}
set sram_slot(2)  {6 north}
set sram_slot(3)  {5 south}
set sram_slot(4)  {5 north}
set sram_slot(5)  {4 south}
set sram_slot(6)  {4 north}
set sram_slot(7)  {3 north}
set sram_slot(8)  {2 south}
set sram_slot(9)  {2 north}
set sram_slot(10) {1 south}
set sram_slot(11) {1 north}
set sram_slot(12) {0 south}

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
set top_min_layer      M1
set top_top_layer      M7
set lane_pin_layer     M5
set east_pin_layers    {M4 M6}
set south_pin_layer    M5
