# Stages of bacq_top

include tools/top_stage_hooks.mk

TOP_FLOW     := flow/bacq_top
TOP_RESULTS  ?= build/bacq_top
TOP_NETLIST  ?= build/synth/bacq_top/synth.v
TOP_LANE_LEF ?= build/bacq_lane/views/bacq_lane.lef
TOP_ADJUST   ?= M2 0.5 M4 0.25 M6 0.25
TOP_TRIAL    := build/bacq_top/trial

top_environment = TOP_RESULTS=$(abspath $(TOP_RESULTS)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF))
top_scripts = $(TOP_FLOW)/config.tcl flow/plan.tcl

.PHONY: top-floorplan top-place top-route top-tracks top-picture top-check top-check-selftest top-trial top-sram-trial

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-route: $(TOP_RESULTS)/4_route.odb
top-tracks: $(TOP_RESULTS)/4_tracks.tsv
top-picture: $(TOP_RESULTS)/3_place.png

# Floorplan, placement and global route
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(top_scripts)
	@mkdir -p $(TOP_RESULTS)
	$(top_environment) $(TOP_PNR) -log $(TOP_RESULTS)/2_floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/place.tcl
	$(top_environment) $(TOP_PNR) -log $(TOP_RESULTS)/3_place.log $(TOP_FLOW)/place.tcl

$(TOP_RESULTS)/4_route.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/route.tcl
	$(top_environment) $(TOP_PNR) -log $(TOP_RESULTS)/4_route.log $(TOP_FLOW)/route.tcl

# Track count at every cut of the strip
$(TOP_RESULTS)/4_tracks.tsv: $(TOP_RESULTS)/4_route.odb scripts/count_tracks.tcl
	COUNT_DB=$(TOP_RESULTS)/4_route.odb COUNT_GUIDES=$(TOP_RESULTS)/4_route.guide \
	  COUNT_REPORT=$@ COUNT_ADJUST="$(TOP_ADJUST)" $(TOP_PNR) scripts/count_tracks.tcl

# Picture of the placed top
$(TOP_RESULTS)/3_place.png: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/picture.tcl
	$(top_environment) PICTURE_DEF=$(abspath $(TOP_RESULTS))/3_place.def $(TOP_PICTURE) $(TOP_FLOW)/picture.tcl

# Floorplan check
top-check: $(TOP_RESULTS)/2_floorplan.odb
	CHECK_DB=$(TOP_RESULTS)/2_floorplan.odb $(TOP_PNR) scripts/check_floorplan_top.tcl

# Trial netlist and provisional partition abstract
$(TOP_TRIAL)/bacq_top.v: $(TOP_FLOW)/trial_netlist.py
	@mkdir -p $(TOP_TRIAL)
	python3 $(TOP_FLOW)/trial_netlist.py $@

$(TOP_TRIAL)/bacq_lane.lef: $(TOP_FLOW)/trial_lane_abstract.tcl flow/plan.tcl doc/ports/bacq_lane_ports.svh rtl/bacq_pkg.sv
	@mkdir -p $(TOP_TRIAL)
	tclsh $(TOP_FLOW)/trial_lane_abstract.tcl $@

top-trial: $(TOP_TRIAL)/bacq_top.v $(TOP_TRIAL)/bacq_lane.lef
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) TOP_RESULTS=$(TOP_TRIAL) TOP_NETLIST=$(TOP_TRIAL)/bacq_top.v \
	  TOP_LANE_LEF=$(TOP_TRIAL)/bacq_lane.lef top-check top-check-selftest top-tracks top-picture

# The floorplan check must fail on a floorplan with a moved SRAM and a turned partition
top-check-selftest: $(TOP_RESULTS)/2_floorplan.odb scripts/check_floorplan_top.selftest.tcl
	CHECK_DB=$(TOP_RESULTS)/2_floorplan.odb CHECK_BAD_DB=$(TOP_RESULTS)/check_bad.odb \
	  $(TOP_PNR) scripts/check_floorplan_top.selftest.tcl
	if CHECK_DB=$(TOP_RESULTS)/check_bad.odb $(TOP_PNR) scripts/check_floorplan_top.tcl; then \
	  echo "check_floorplan_top self-test: FAIL, the faulty floorplan passed"; exit 1; \
	else echo "check_floorplan_top self-test: pass, the faulty floorplan failed"; fi
