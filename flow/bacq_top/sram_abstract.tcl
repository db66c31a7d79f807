# SRAM abstract with its signal pins on M5

# Copy the kit's abstract of fakeram_256x128 and move every signal pin from M4
# to M5, in the same place. The supply pins and obstructions stay as they are.
set source_lef [lindex $argv 0]
set output_lef [lindex $argv 1]
set input [open $source_lef]
set output [open $output_lef w]
set pin ""
set moved 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
  if {$pin ne "" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*$" $line]} { set pin "" }
  if {$pin ni {"" VDD VSS} && [regexp {^\s*LAYER\s+M4\s*;} $line]} {
    regsub {M4} $line M5 line
    incr moved
  }
  puts $output $line
}
close $input
close $output
if {$moved == 0} { error "no signal pin on M4 in $source_lef" }
puts "sram abstract: $moved signal pin shapes moved to M5, written to $output_lef"
