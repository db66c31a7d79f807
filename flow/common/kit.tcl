# ASAP7 timing views

set ::platform $::env(FLOW_HOME)/platforms/asap7

# List one corner's libraries of every threshold
# The FF corner ships two SIMPLE RVT libraries. The older one is taken,
# as in the kit's own lists.
proc kit_libraries {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set found [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# Read the corners the stage asks for, SS by default
if {![info exists ::kit_corners]} {
  set ::kit_corners SS
}
foreach kit_corner $::kit_corners {
  foreach file [kit_libraries $kit_corner] {
    read_liberty $file
  }
}

# Bar cells the repairs must not add
# Flops without a scan twin and the smallest cells, whose pins are hard to
# reach, are barred as in synthesis.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_*}
