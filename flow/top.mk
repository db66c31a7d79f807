# Stages of bacq_top

BUILD ?= build
ifndef run_layout
include tools/tools.mk
endif

TOP_FLOW     := flow/bacq_top
TOP_RESULTS  ?= $(BUILD)/bacq_top
TOP_NETLIST  ?= $(BUILD)/synth/bacq_top/synth.v
TOP_LANE_LEF ?= $(BUILD)/bacq_lane/views/bacq_lane.lef
TOP_LANE_GDS ?= $(BUILD)/bacq_lane/final.gds
TOP_LANE_LIB ?= $(BUILD)/bacq_lane/views/bacq_lane_ss.lib
TOP_SRAM_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
TOP_ADJUST   ?= M2 0.25 M4 0.25 M6 0.10
PYTHON_EXE   ?= /opt/eda/bin/python3
TOP_PICTURE  := LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit

top_environment = TOP_RESULTS=$(abspath $(TOP_RESULTS)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) \
  TOP_LANE_LEF=$(abspath $(TOP_LANE_LEF)) TOP_SRAM_LEF=$(abspath $(TOP_SRAM_LEF)) \
  TOP_LANE_LIB=$(abspath $(TOP_LANE_LIB))
top_scripts = flow/common/hooks.tcl tools/layout_hooks.tcl $(TOP_FLOW)/config.tcl flow/plan.tcl constraints/bacq_top_func.sdc constraints/bacq_top_shift.sdc

.PHONY: top-floorplan top-place top-route top-route-check top-tracks top-picture top-check top-check-selftest \
  top-cts top-hold top-detail-route top-eco top-final

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-route: $(TOP_RESULTS)/4_route.odb
top-tracks: $(TOP_RESULTS)/4_tracks.tsv
top-picture: $(TOP_RESULTS)/3_place.png
top-cts: $(TOP_RESULTS)/5_cts.odb
top-hold: $(TOP_RESULTS)/5_hold.odb
top-detail-route: $(TOP_RESULTS)/6_route.odb
top-eco: $(TOP_RESULTS)/6_eco.odb
top-final: $(TOP_RESULTS)/final.gds

# Provisional partition abstract at the plan's outline
# Once the partition's own views are drawn at this outline, pass
# TOP_LANE_LEF=$(BUILD)/bacq_lane/views/bacq_lane.lef instead.
$(BUILD)/bacq_top/lane_abstract/bacq_lane.lef: $(TOP_FLOW)/trial_lane_abstract.tcl flow/plan.tcl flow/bacq_lane/config.tcl \
  doc/ports/bacq_lane_ports.svh rtl/bacq_pkg.sv
	@mkdir -p $(@D)
	tclsh $(TOP_FLOW)/trial_lane_abstract.tcl $@

# The partition's views come from its routed layout
$(BUILD)/bacq_lane/views/bacq_lane_ss.lib: $(BUILD)/bacq_lane/views/bacq_lane.lef

# Floorplan, placement and global route
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(top_scripts)
	@mkdir -p $(TOP_RESULTS)
	@echo "== top stage floorplan"
	$(top_environment) $(call run_layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_RESULTS)/2_floorplan.log) > /dev/null

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/port_buffers.tcl \
  flow/common/port_buffers.tcl flow/common/scan_stitch.tcl $(top_scripts)
	@echo "== top stage place"
	$(top_environment) $(call run_layout,$(TOP_FLOW)/place.tcl,$(TOP_RESULTS)/3_place.log) > /dev/null

$(TOP_RESULTS)/4_route.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/route.tcl $(top_scripts)
	@echo "== top stage global route"
	$(top_environment) $(call run_layout,$(TOP_FLOW)/route.tcl,$(TOP_RESULTS)/4_route.log) > /dev/null
	@grep -E "^route:" $(TOP_RESULTS)/4_route.log

# The global route must leave no gcell over its adjusted capacity
top-route-check: $(TOP_RESULTS)/4_route.odb
	@grep -E "^route: 0 gcells over capacity" $(TOP_RESULTS)/4_route.log \
	  || (grep -E "^route:|$(overflow_message)" $(TOP_RESULTS)/4_route.log; exit 1)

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

# Clock trees, hold repair, routing and fill
$(TOP_RESULTS)/5_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/cts.tcl flow/common/clock_report.tcl $(top_scripts)
	@echo "== top stage clock trees"
	$(top_environment) $(call run_layout,$(TOP_FLOW)/cts.tcl,$(TOP_RESULTS)/5_cts.log) > /dev/null \
	  || { tail -n 30 $(TOP_RESULTS)/5_cts.log; exit 1; }
	@grep -E "^(top|flow):" $(TOP_RESULTS)/5_cts.log

$(TOP_RESULTS)/5_hold.odb: $(TOP_RESULTS)/5_cts.odb $(TOP_FLOW)/hold.tcl $(top_scripts) constraints/bacq_top_shift.sdc
	@for mode in shift func; do \
	  echo "== top stage hold, $$mode"; \
	  $(top_environment) TOP_MODE=$$mode $(call run_layout,$(TOP_FLOW)/hold.tcl,$(TOP_RESULTS)/5_hold_$$mode.log) > /dev/null \
	    || { tail -n 30 $(TOP_RESULTS)/5_hold_$$mode.log; exit 1; }; \
	  grep -E "^(top|flow):" $(TOP_RESULTS)/5_hold_$$mode.log; \
	done

$(TOP_RESULTS)/6_route.odb: $(TOP_RESULTS)/5_hold.odb $(TOP_FLOW)/detail_route.tcl $(top_scripts)
	@echo "== top stage routing"
	$(top_environment) $(call run_layout,$(TOP_FLOW)/detail_route.tcl,$(TOP_RESULTS)/6_route.log) > /dev/null \
	  || { tail -n 30 $(TOP_RESULTS)/6_route.log; exit 1; }
	@grep -E "^(top|route):" $(TOP_RESULTS)/6_route.log

# Routed ECO in each mode
$(TOP_RESULTS)/6_eco.odb: $(TOP_RESULTS)/6_route.odb $(TOP_FLOW)/eco.tcl $(top_scripts) constraints/bacq_top_shift.sdc
	@for mode in shift func; do \
	  echo "== top stage routed ECO, $$mode"; \
	  $(top_environment) TOP_MODE=$$mode $(call run_layout,$(TOP_FLOW)/eco.tcl,$(TOP_RESULTS)/6_eco_$$mode.log) > /dev/null \
	    || { tail -n 30 $(TOP_RESULTS)/6_eco_$$mode.log; exit 1; }; \
	  grep -E "^(top|flow|route):" $(TOP_RESULTS)/6_eco_$$mode.log; \
	done

# Setup ECO from the DEF's extraction
$(TOP_RESULTS)/6_eco_setup.odb: $(TOP_RESULTS)/6_eco.odb $(TOP_FLOW)/eco_setup.tcl scripts/extract_spef.tcl $(top_scripts)
	@echo "== top stage setup ECO"
	EXTRACT_DEF=$(TOP_RESULTS)/6_eco.def EXTRACT_LEFS="$(abspath $(TOP_LANE_LEF)) $(abspath $(TOP_SRAM_LEF))" \
	  EXTRACT_SPEF=$(TOP_RESULTS)/6_eco.spef openroad -threads 4 -no_splash -exit scripts/extract_spef.tcl \
	  > $(TOP_RESULTS)/6_eco_extract.log 2>&1 || { tail -n 20 $(TOP_RESULTS)/6_eco_extract.log; exit 1; }
	$(top_environment) TOP_SPEF=$(TOP_RESULTS)/6_eco.spef \
	  $(call run_layout,$(TOP_FLOW)/eco_setup.tcl,$(TOP_RESULTS)/6_eco_setup.log) > /dev/null \
	  || { tail -n 30 $(TOP_RESULTS)/6_eco_setup.log; exit 1; }
	@grep -E "^(top|flow|route):" $(TOP_RESULTS)/6_eco_setup.log

# Threshold ECO from the DEF's extraction of the setup ECO's result
# Cells on the paths still near their setup limit take their SLVT twins; the
# shift session checks hold on the result.
$(TOP_RESULTS)/6_eco_setup.spef: $(TOP_RESULTS)/6_eco_setup.odb scripts/extract_spef.tcl
	EXTRACT_DEF=$(TOP_RESULTS)/6_eco_setup.def EXTRACT_LEFS="$(abspath $(TOP_LANE_LEF)) $(abspath $(TOP_SRAM_LEF))" \
	  EXTRACT_SPEF=$@ openroad -threads 4 -no_splash -exit scripts/extract_spef.tcl \
	  > $(TOP_RESULTS)/6_eco_vt_extract.log 2>&1 || { tail -n 20 $(TOP_RESULTS)/6_eco_vt_extract.log; exit 1; }

$(TOP_RESULTS)/6_eco_vt.odb: $(TOP_RESULTS)/6_eco_setup.odb $(TOP_RESULTS)/6_eco_setup.spef $(TOP_FLOW)/eco_vt.tcl $(top_scripts)
	@echo "== top stage threshold ECO"
	@for mode in func shift; do \
	  $(top_environment) TOP_MODE=$$mode TOP_SPEF=$(TOP_RESULTS)/6_eco_setup.spef \
	    $(call run_layout,$(TOP_FLOW)/eco_vt.tcl,$(TOP_RESULTS)/6_eco_vt_$$mode.log) > /dev/null \
	    || { tail -n 30 $(TOP_RESULTS)/6_eco_vt_$$mode.log; exit 1; }; \
	  grep -E "^(top|flow):" $(TOP_RESULTS)/6_eco_vt_$$mode.log; \
	done

# Slew and load ECO from the DEF's extraction of the threshold ECO's result
$(TOP_RESULTS)/6_eco_vt.spef: $(TOP_RESULTS)/6_eco_vt.odb scripts/extract_spef.tcl
	EXTRACT_DEF=$(TOP_RESULTS)/6_eco_vt.def EXTRACT_LEFS="$(abspath $(TOP_LANE_LEF)) $(abspath $(TOP_SRAM_LEF))" \
	  EXTRACT_SPEF=$@ openroad -threads 4 -no_splash -exit scripts/extract_spef.tcl \
	  > $(TOP_RESULTS)/6_eco_slew_extract.log 2>&1 || { tail -n 20 $(TOP_RESULTS)/6_eco_slew_extract.log; exit 1; }

# Skew ECO from the same extraction
# Registers still near their setup limit get a delayed clock where their
# other paths allow it, and a missing output port path its port buffer's SLVT
# twin. The DEF's extraction of the result is then timed in both modes.
$(TOP_RESULTS)/6_eco_skew.odb: $(TOP_RESULTS)/6_eco_vt.odb $(TOP_RESULTS)/6_eco_vt.spef $(TOP_FLOW)/eco_skew.tcl $(top_scripts)
	@echo "== top stage skew ECO"
	$(top_environment) TOP_STEP=edit TOP_SPEF=$(TOP_RESULTS)/6_eco_vt.spef \
	  $(call run_layout,$(TOP_FLOW)/eco_skew.tcl,$(TOP_RESULTS)/6_eco_skew.log) > /dev/null \
	  || { tail -n 30 $(TOP_RESULTS)/6_eco_skew.log; exit 1; }
	@grep -E "^(top|flow|route):" $(TOP_RESULTS)/6_eco_skew.log

$(TOP_RESULTS)/6_eco_skew.spef: $(TOP_RESULTS)/6_eco_skew.odb scripts/extract_spef.tcl $(TOP_FLOW)/eco_skew.tcl
	EXTRACT_DEF=$(TOP_RESULTS)/6_eco_skew.def EXTRACT_LEFS="$(abspath $(TOP_LANE_LEF)) $(abspath $(TOP_SRAM_LEF))" \
	  EXTRACT_SPEF=$@.new openroad -threads 4 -no_splash -exit scripts/extract_spef.tcl \
	  > $(TOP_RESULTS)/6_eco_skew_extract.log 2>&1 || { tail -n 20 $(TOP_RESULTS)/6_eco_skew_extract.log; exit 1; }
	@for mode in func shift; do \
	  $(top_environment) TOP_STEP=check TOP_MODE=$$mode TOP_SPEF=$@.new \
	    $(call run_layout,$(TOP_FLOW)/eco_skew.tcl,$(TOP_RESULTS)/6_eco_skew_$$mode.log) > /dev/null \
	    || { tail -n 30 $(TOP_RESULTS)/6_eco_skew_$$mode.log; exit 1; }; \
	  grep -E "^(top|flow):" $(TOP_RESULTS)/6_eco_skew_$$mode.log; \
	done
	mv $@.new $@
	touch $@

$(TOP_RESULTS)/6_eco_slew.odb: $(TOP_RESULTS)/6_eco_skew.odb $(TOP_RESULTS)/6_eco_skew.spef $(TOP_FLOW)/eco_slew.tcl $(top_scripts)
	@echo "== top stage slew ECO"
	$(top_environment) TOP_SPEF=$(TOP_RESULTS)/6_eco_skew.spef \
	  $(call run_layout,$(TOP_FLOW)/eco_slew.tcl,$(TOP_RESULTS)/6_eco_slew.log) > /dev/null \
	  || { tail -n 30 $(TOP_RESULTS)/6_eco_slew.log; exit 1; }
	@grep -E "^(top|flow|route):" $(TOP_RESULTS)/6_eco_slew.log

$(TOP_RESULTS)/final.odb: $(TOP_RESULTS)/6_eco_slew.odb $(TOP_FLOW)/finish.tcl flow/common/port_buffers.tcl $(top_scripts)
	@echo "== top stage fill"
	$(top_environment) $(call run_layout,$(TOP_FLOW)/finish.tcl,$(TOP_RESULTS)/7_finish.log) > /dev/null \
	  || { tail -n 30 $(TOP_RESULTS)/7_finish.log; exit 1; }
	@grep -E "^finish:" $(TOP_RESULTS)/7_finish.log

# The partitions are streamed empty and their layout is put in afterwards, so
# that the kit's cells inside the partition's file replace the top's copies
# rather than being drawn over them.
$(TOP_RESULTS)/final.gds: $(TOP_RESULTS)/final.odb $(TOP_LANE_GDS) tools/write_gds.tcl scripts/merge_gds.py
	@echo "== top GDS"
	GDS_ALLOW_EMPTY="fakeram.*|bacq_lane" \
	  $(call run_gds,$(TOP_RESULTS),$(TOP_RESULTS)/7_gds.log) > /dev/null \
	  || { tail -n 30 $(TOP_RESULTS)/7_gds.log; exit 1; }
	mv $(TOP_RESULTS)/final.gds $(TOP_RESULTS)/final_cells.gds
	$(PYTHON_EXE) scripts/merge_gds.py $(TOP_RESULTS)/final_cells.gds $@ $(abspath $(TOP_LANE_GDS))
	rm $(TOP_RESULTS)/final_cells.gds

# Hand-off views, one session for each corner and mode, from the DEF's extraction
# A session with several corners would give the fast view the slow corner's
# clock-to-output.
TOP_VIEW_CORNERS := ss tt ff
TOP_VIEW_MODES := func shift
.PHONY: top-views
top-views: $(TOP_RESULTS)/views/bacq_top.lef

$(TOP_RESULTS)/views/bacq_top.spef: $(TOP_RESULTS)/final.odb scripts/extract_spef.tcl
	@mkdir -p $(TOP_RESULTS)/views
	EXTRACT_DEF=$(TOP_RESULTS)/final.def EXTRACT_LEFS="$(abspath $(TOP_LANE_LEF)) $(abspath $(TOP_SRAM_LEF))" \
	  EXTRACT_SPEF=$@ openroad -threads 4 -no_splash -exit scripts/extract_spef.tcl \
	  > $(TOP_RESULTS)/views_extract.log 2>&1 || { tail -n 20 $(TOP_RESULTS)/views_extract.log; exit 1; }

$(TOP_RESULTS)/views/bacq_top.lef: $(TOP_RESULTS)/final.odb $(TOP_RESULTS)/views/bacq_top.spef $(TOP_FLOW)/views.tcl \
  constraints/bacq_top_func.sdc constraints/bacq_top_shift.sdc
	@mkdir -p $(TOP_RESULTS)/views
	@for corner in $(TOP_VIEW_CORNERS); do for mode in $(TOP_VIEW_MODES); do \
	  echo "== top views $$corner $$mode"; \
	  $(top_environment) TOP_CORNER=$$corner TOP_MODE=$$mode TOP_SPEF=$(abspath $(TOP_RESULTS))/views/bacq_top.spef \
	    $(call run_layout,$(TOP_FLOW)/views.tcl,$(TOP_RESULTS)/views_$${corner}_$$mode.log) > /dev/null 2>&1 \
	    || { tail -n 20 $(TOP_RESULTS)/views_$${corner}_$$mode.log; exit 1; }; \
	done; done
