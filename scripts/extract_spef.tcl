# Extracted parasitics of a routed level

# The router's own extraction read the wires of long routed nets at a tenth of
# their capacitance (0.6 fF against 11 fF for 49 um), so the gate times the
# level from this extraction instead.

set platform $::env(FLOW_HOME)/platforms/asap7

proc say {text} { puts "extract_spef: $text" }

# Read the kit, the blocks and the routed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cuts the kit's resistances
# The platform's RC settings hold them in kilohms; the extraction takes ohms
# from the technology's layers.
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $handle

# Extract and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
say "wrote $::env(EXTRACT_SPEF)"
