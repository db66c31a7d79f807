# ASAP7 timing views

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the SS libraries of every threshold
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Bar cells the repairs must not add
# Flops without a scan twin and the smallest cells, whose pins are hard to
# reach, are barred as in synthesis.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7_* *xp*_ASAP7_*}
