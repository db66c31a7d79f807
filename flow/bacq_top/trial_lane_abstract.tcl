# Provisional abstract of bacq_lane

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root flow plan.tcl]
set output [lindex $argv 0]

# Read the package sizes
set sizes {}
set handle [open [file join $root rtl bacq_pkg.sv]]
foreach {match name value} [regexp -all -inline {localparam\s+int\s+(\w+)\s*=\s*([^;]+);} [read $handle]] {
  dict for {known size} $sizes { regsub -all "\\m$known\\M" $value $size value }
  dict set sizes $name [expr "int($value)"]
}
close $handle

# Read the port list
set ports {}
set handle [open [file join $root doc ports bacq_lane_ports.svh]]
foreach {match direction range name} [regexp -all -inline {(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)} [read $handle]] {
  set width 1
  if {$range ne ""} {
    set high [lindex [split [string range $range 1 end-1] :] 0]
    dict for {known size} $sizes { regsub -all "\\m$known\\M" $high $size high }
    set width [expr "int($high) + 1"]
  }
  lappend ports [list $name $direction $width]
}
close $handle

proc bits {name width} {
  if {$width == 1} { return [list $name] }
  set result {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend result "$name\[$bit\]" }
  return $result
}

# Order the south edge as the partition's floorplan does
set south_names [concat [bits sample_data 128] sample_valid sample_swap rev_valid \
  [bits rev_pos 16] sum_valid [bits sum_data 21] \
  core_clk core_rst_n scan_mode scan_en [bits scan_in 8] [bits scan_out 8] \
  [lrange [bits sample_data 256] 128 end] slip_event search_open cfg_valid [bits cfg_data 4] \
  coef_valid coef_swap [bits coef_dc 10] [bits coef_gain 10] [bits coef_skew 6]]
set south_step [nm {8 * $m5_pitch}]
set clock_index [lsearch -exact $south_names core_clk]
set middle [nm {$m5_offset + $m5_pitch * round(($lane_width / 2 - $m5_offset) / $m5_pitch)}]

array set direction_of {}
foreach port $ports {
  lassign $port name direction width
  foreach bit [bits $name $width] { set direction_of($bit) [string toupper $direction] }
}
foreach bit [array names direction_of] {
  if {$bit ni $lane_north_pins && $bit ni $south_names} { error "port $bit has no place on an edge" }
}

proc pin_block {name direction layer x y0 y1} {
  set use SIGNAL
  if {[string match *clk $name]} { set use CLOCK }
  set half 0.012
  return [format "  PIN %s\n    DIRECTION %s ;\n    USE %s ;\n    PORT\n      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;\n    END\n  END %s\n" \
    $name $direction $use $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 $name]
}

# Write the abstract
set handle [open $output w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $handle "MACRO bacq_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN bacq_lane 0 0 ;"
puts $handle [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $lane_width $lane_height]
set pin_length 0.4
set index 0
foreach name $lane_north_pins {
  puts -nonewline $handle [pin_block $name $direction_of($name) $lane_pin_layer [lane_north_pin_x $index] \
    [nm {$lane_height - $pin_length}] $lane_height]
  incr index
}
set index 0
foreach name $south_names {
  puts -nonewline $handle [pin_block $name $direction_of($name) $lane_pin_layer \
    [nm {$middle + ($index - $clock_index) * $south_step}] 0.0 $pin_length]
  incr index
}

# Supply straps on M6 as the partition's grid draws them
if {![info exists ::env(BUILD)]} { set ::env(BUILD) [file join $root build] }
source [file join $root flow bacq_lane config.tcl]
set power_offset $m6_strap_offset
set ground_offset [nm {$m6_strap_offset + $m6_strap_width + $m6_strap_spacing}]
foreach {net use offset} [list VDD POWER $power_offset VSS GROUND $ground_offset] {
  puts $handle "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y + $m6_strap_width < $lane_height} {set y [nm {$y + $m6_strap_pitch}]} {
    puts $handle [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $lane_width [expr {$y + $m6_strap_width}]]
  }
  puts $handle "    END\n  END $net"
}

# Obstructions: M1 to M5 whole, M6 north of the free band
puts $handle "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
  puts $handle [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $lane_width $lane_height]
}
puts $handle [format "    LAYER M6 ;\n      RECT 0.000 %.3f %.3f %.3f ;" $lane_m6_free $lane_width $lane_height]
puts $handle "  END\nEND bacq_lane\n\nEND LIBRARY"
close $handle
puts "provisional abstract: [llength $lane_north_pins] north pins, [llength $south_names] south pins, written to $output"
