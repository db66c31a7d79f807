# Stages of bacq_top

BUILD ?= build
ifndef run_layout
include tools/tools.mk
endif

TOP_FLOW     := flow/bacq_top
TOP_RESULTS  ?= $(BUILD)/bacq_top
TOP_NETLIST  ?= $(BUILD)/synth/bacq_top/synth.v
TOP_LANE_LEF ?= $(BUILD)/bacq_lane/views/bacq_lane.lef
TOP_SRAM_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
TOP_ADJUST   ?= M2 0.25 M4 0.25 M6 0.25
TOP_TRIAL    := $(BUILD)/bacq_top/trial
TOP_PICTURE  := QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit

top_environment = TOP_RESULTS=$(abspath $(TOP_RESULTS)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) TOP_SRAM_LEF=$(abspath $(TOP_SRAM_LEF))
top_scripts = $(TOP_FLOW)/config.tcl flow/plan.tcl

.PHONY: top-floorplan top-place top-route top-route-check top-tracks top-picture top-check top-check-selftest top-trial top-sram-trial top-sram-trial-m5

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-route: $(TOP_RESULTS)/4_route.odb
top-tracks: $(TOP_RESULTS)/4_tracks.tsv
top-picture: $(TOP_RESULTS)/3_place.png

# Floorplan, placement and global route
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(top_scripts)
	@mkdir -p $(TOP_RESULTS)
	@echo "== top stage floorplan"
	$(top_environment) $(call run_layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_RESULTS)/2_floorplan.log) > /dev/null

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/place.tcl
	@echo "== top stage place"
	$(top_environment) $(call run_layout,$(TOP_FLOW)/place.tcl,$(TOP_RESULTS)/3_place.log) > /dev/null

$(TOP_RESULTS)/4_route.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/route.tcl
	@echo "== top stage global route"
	$(top_environment) $(call run_layout,$(TOP_FLOW)/route.tcl,$(TOP_RESULTS)/4_route.log) > /dev/null
	@grep -E "^route:" $(TOP_RESULTS)/4_route.log

# The trial's global route must leave no gcell over capacity
top-route-check: $(TOP_RESULTS)/4_route.odb
	@grep -E "^route: 0 gcells over capacity" $(TOP_RESULTS)/4_route.log \
	  || (grep -E "^route:|GRT-9010" $(TOP_RESULTS)/4_route.log; exit 1)

# Track count at every cut of the strip
$(TOP_RESULTS)/4_tracks.tsv: $(TOP_RESULTS)/4_route.odb scripts/count_tracks.tcl
	COUNT_DB=$(TOP_RESULTS)/4_route.odb COUNT_GUIDES=$(TOP_RESULTS)/4_route.guide COUNT_REPORT=$@ \
	  COUNT_ADJUST="$(TOP_ADJUST)" $(call run_layout,scripts/count_tracks.tcl,$(TOP_RESULTS)/4_tracks.log) > /dev/null \
	  || (grep -E "count_tracks:" $(TOP_RESULTS)/4_tracks.log; mv $@ $@.failed; exit 1)
	@grep -E "^count_tracks:" $(TOP_RESULTS)/4_tracks.log

# Picture of the placed top
$(TOP_RESULTS)/3_place.png: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/picture.tcl
	$(top_environment) PICTURE_DEF=$(abspath $(TOP_RESULTS))/3_place.def $(TOP_PICTURE) $(TOP_FLOW)/picture.tcl

# Floorplan check
top-check: $(TOP_RESULTS)/2_floorplan.odb
	CHECK_DB=$(TOP_RESULTS)/2_floorplan.odb $(call run_layout,scripts/check_floorplan_top.tcl,$(TOP_RESULTS)/check.log) \
	  | grep -E "^check_floorplan_top:"

# The floorplan check must fail on a floorplan with a moved SRAM and a turned partition
top-check-selftest: $(TOP_RESULTS)/2_floorplan.odb scripts/check_floorplan_top.selftest.tcl
	CHECK_DB=$(TOP_RESULTS)/2_floorplan.odb CHECK_BAD_DB=$(TOP_RESULTS)/check_bad.odb \
	  $(call run_layout,scripts/check_floorplan_top.selftest.tcl,$(TOP_RESULTS)/check_mutation.log) > /dev/null
	@if CHECK_DB=$(TOP_RESULTS)/check_bad.odb \
	  $(call run_layout,scripts/check_floorplan_top.tcl,$(TOP_RESULTS)/check_bad.log) > /dev/null; then \
	  echo "check_floorplan_top self-test: FAIL, the faulty floorplan passed"; exit 1; fi
	@grep -E "FAIL" $(TOP_RESULTS)/check_bad.log
	@echo "check_floorplan_top self-test: pass, the faulty floorplan failed"

# Trial netlist and provisional partition abstract
$(TOP_TRIAL)/bacq_top.v: $(TOP_FLOW)/trial_netlist.py
	@mkdir -p $(TOP_TRIAL)
	python3 $(TOP_FLOW)/trial_netlist.py $@

$(TOP_TRIAL)/bacq_lane.lef: $(TOP_FLOW)/trial_lane_abstract.tcl flow/plan.tcl flow/bacq_lane/config.tcl \
  doc/ports/bacq_lane_ports.svh rtl/bacq_pkg.sv
	@mkdir -p $(TOP_TRIAL)
	tclsh $(TOP_FLOW)/trial_lane_abstract.tcl $@

top-trial: $(TOP_TRIAL)/bacq_top.v $(TOP_TRIAL)/bacq_lane.lef
	$(MAKE) TOP_RESULTS=$(TOP_TRIAL) TOP_NETLIST=$(TOP_TRIAL)/bacq_top.v TOP_LANE_LEF=$(TOP_TRIAL)/bacq_lane.lef \
	  top-check top-check-selftest top-tracks top-picture top-route-check

# Routed trial of the south SRAM row, which must leave no router violation
TOP_SRAM_TRIAL ?= $(BUILD)/bacq_top/sram_trial
TOP_SRAM_M5    := $(BUILD)/bacq_top/sram_m5/fakeram_256x128.lef

$(TOP_SRAM_TRIAL)/sram_trial.v: $(TOP_FLOW)/sram_trial_netlist.py
	@mkdir -p $(TOP_SRAM_TRIAL)
	python3 $(TOP_FLOW)/sram_trial_netlist.py $@

$(TOP_SRAM_TRIAL)/sram_trial.def: $(TOP_SRAM_TRIAL)/sram_trial.v $(TOP_SRAM_LEF) $(TOP_FLOW)/sram_trial.tcl \
  $(TOP_FLOW)/sram_place.tcl $(TOP_FLOW)/pdn.tcl $(top_scripts)
	@echo "== SRAM row trial with $(TOP_SRAM_LEF)"
	TOP_RESULTS=$(abspath $(TOP_SRAM_TRIAL)) TOP_SRAM_LEF=$(abspath $(TOP_SRAM_LEF)) \
	  $(call run_layout,$(TOP_FLOW)/sram_trial.tcl,$(TOP_SRAM_TRIAL)/sram_trial.log) > /dev/null
	TOP_RESULTS=$(abspath $(TOP_SRAM_TRIAL)) TOP_SRAM_LEF=$(abspath $(TOP_SRAM_LEF)) PICTURE_DEF=$(abspath $@) \
	  PICTURE_AREA="0 14 30 22" $(TOP_PICTURE) $(TOP_FLOW)/picture.tcl

top-sram-trial: $(TOP_SRAM_TRIAL)/sram_trial.def
	@grep -E "^sram trial: 0 router violations" $(TOP_SRAM_TRIAL)/sram_trial.log \
	  || (grep -E "^sram trial:" $(TOP_SRAM_TRIAL)/sram_trial.log; exit 1)

# The same trial on an SRAM abstract with its signal pins on M5
$(TOP_SRAM_M5): $(TOP_FLOW)/sram_abstract.tcl
	@mkdir -p $(@D)
	tclsh $(TOP_FLOW)/sram_abstract.tcl $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $@

top-sram-trial-m5: $(TOP_SRAM_M5) $(TOP_SRAM_TRIAL)/sram_trial.v
	@mkdir -p $(BUILD)/bacq_top/sram_trial_m5
	cp $(TOP_SRAM_TRIAL)/sram_trial.v $(BUILD)/bacq_top/sram_trial_m5/
	$(MAKE) TOP_SRAM_TRIAL=$(BUILD)/bacq_top/sram_trial_m5 TOP_SRAM_LEF=$(TOP_SRAM_M5) top-sram-trial
