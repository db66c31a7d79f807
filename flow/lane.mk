# Synthesis of both levels and the lane partition's layout

LANE_BUILD  := $(BUILD)/bacq_lane
SYNTH_BUILD := $(BUILD)/synth

# Read each level's sources from its design description. A unit that is not
# committed yet is taken from a stand-in of the same file name under
# $(SYNTH_BUILD)/stubs/LEVEL, and only while it is missing.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
level_sources = $(foreach file,$(call design_files,$(1)),$(or $(wildcard $(file)),$(wildcard $(SYNTH_BUILD)/stubs/$(1)/$(notdir $(file)))))

# Synthesize one level into $(SYNTH_BUILD)/LEVEL
define synthesize_level
	@mkdir -p $(@D)
	@echo "== synthesis of $(1)"
	$(call run_synthesis,$(1),$(@D),$(call level_sources,$(1))) > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	@grep -E "FLOW-04[0-2]" $(@D)/synth.log || true
	@cat $(@D)/vt.rpt
endef

.PHONY: synth synth-lane synth-top

synth: synth-lane synth-top
synth-lane: $(SYNTH_BUILD)/bacq_lane/synth.v
synth-top: $(SYNTH_BUILD)/bacq_top/synth.v

$(SYNTH_BUILD)/bacq_lane/synth.v: $(call level_sources,bacq_lane) constraints/bacq_lane_func.sdc tools/synth.tcl
	$(call synthesize_level,bacq_lane)

$(SYNTH_BUILD)/bacq_top/synth.v: $(call level_sources,bacq_top) constraints/bacq_top_func.sdc constraints/bacq_top_func_inside.sdc tools/synth.tcl
	$(call synthesize_level,bacq_top)

# Prove the synthesized lane equal to its RTL
.PHONY: prove-lane

prove-lane: $(SYNTH_BUILD)/bacq_lane/synth.v
	$(call run_proof,bacq_lane,$(SYNTH_BUILD)/bacq_lane,$(call level_sources,bacq_lane))

# Lane partition layout stages, each from the database of the one before
LANE_STAGES := floorplan grid scan_swap global scan_stitch place cts hold route eco

.PHONY: lane-floorplan lane-place lane-cts lane-route lane-views

lane-floorplan: $(LANE_BUILD)/grid.odb
lane-place: $(LANE_BUILD)/place.odb
lane-cts: $(LANE_BUILD)/hold.odb
lane-route: $(LANE_BUILD)/eco.odb

$(LANE_BUILD)/floorplan.odb: $(SYNTH_BUILD)/bacq_lane/synth.v flow/plan.tcl flow/bacq_lane/config.tcl flow/bacq_lane/floorplan.tcl \
  flow/common/hooks.tcl tools/layout_hooks.tcl
$(LANE_BUILD)/grid.odb: $(LANE_BUILD)/floorplan.odb flow/bacq_lane/grid.tcl
$(LANE_BUILD)/scan_swap.odb: $(LANE_BUILD)/grid.odb flow/bacq_lane/scan_swap.tcl flow/common/scan_swap.tcl
$(LANE_BUILD)/global.odb: $(LANE_BUILD)/scan_swap.odb flow/bacq_lane/global.tcl
$(LANE_BUILD)/scan_stitch.odb: $(LANE_BUILD)/global.odb flow/bacq_lane/scan_stitch.tcl flow/common/scan_stitch.tcl
$(LANE_BUILD)/place.odb: $(LANE_BUILD)/scan_stitch.odb flow/bacq_lane/place.tcl flow/common/timing_report.tcl flow/common/port_buffers.tcl
$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/place.odb flow/bacq_lane/cts.tcl flow/common/clock_report.tcl constraints/bacq_lane_func.sdc
$(LANE_BUILD)/hold.odb: $(LANE_BUILD)/cts.odb flow/bacq_lane/hold.tcl constraints/bacq_lane_func.sdc constraints/bacq_lane_shift.sdc
$(LANE_BUILD)/route.odb: $(LANE_BUILD)/hold.odb flow/bacq_lane/route.tcl
$(LANE_BUILD)/eco.odb: $(LANE_BUILD)/route.odb flow/bacq_lane/eco.tcl

$(addprefix $(LANE_BUILD)/,$(addsuffix .odb,$(LANE_STAGES))): $(LANE_BUILD)/%.odb:
	@mkdir -p $(LANE_BUILD)/logs $(LANE_BUILD)/reports
	@echo "== lane stage $*"
	BUILD=$(BUILD) $(call run_layout,flow/bacq_lane/$*.tcl,$(LANE_BUILD)/logs/$*.log) > /dev/null 2>&1 \
	  || (tail -n 30 $(LANE_BUILD)/logs/$*.log; exit 1)
	@grep -E "^(flow|scan swap|scan stitch):" $(LANE_BUILD)/logs/$*.log || true

# Final database, DEF, netlist and GDS
.PHONY: lane-final

LANE_CORNERS := ss tt ff
LANE_MODES   := func shift

lane-final: $(LANE_BUILD)/final.gds $(LANE_BUILD)/final.spef

$(LANE_BUILD)/final.odb: $(LANE_BUILD)/eco.odb flow/bacq_lane/finish.tcl flow/common/port_buffers.tcl
	@echo "== lane fill and final database"
	BUILD=$(BUILD) $(call run_layout,flow/bacq_lane/finish.tcl,$(LANE_BUILD)/logs/finish.log) > /dev/null 2>&1 \
	  || (tail -n 30 $(LANE_BUILD)/logs/finish.log; exit 1)
	@grep -E "^flow:" $(LANE_BUILD)/logs/finish.log || true

$(LANE_BUILD)/final.def $(LANE_BUILD)/final.v: $(LANE_BUILD)/final.odb

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.odb
	@echo "== lane GDS"
	$(call run_gds,$(LANE_BUILD),$(LANE_BUILD)/logs/gds.log) > /dev/null 2>&1 \
	  || (tail -n 30 $(LANE_BUILD)/logs/gds.log; exit 1)
	@grep -E "^flow:" $(LANE_BUILD)/logs/gds.log || true

# Extraction of the final DEF, which the views and flat timing read
$(LANE_BUILD)/final.spef: $(LANE_BUILD)/final.odb scripts/extract_spef.tcl
	@echo "== lane extraction"
	EXTRACT_DEF=$(LANE_BUILD)/final.def EXTRACT_LEFS="" EXTRACT_SPEF=$@ openroad -threads 4 -no_splash -exit scripts/extract_spef.tcl \
	  > $(LANE_BUILD)/logs/extract.log 2>&1 || { tail -n 20 $(LANE_BUILD)/logs/extract.log; exit 1; }

# Lane abstract and timing views, one session for each corner and mode
# Every corner's view comes from a session of its own, because a session with
# several corners gives the fast view the slow clock-to-output.
lane-views: $(LANE_BUILD)/views/bacq_lane.lef

$(LANE_BUILD)/views/bacq_lane.lef: $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.spef flow/bacq_lane/views.tcl constraints/bacq_lane_func.sdc constraints/bacq_lane_shift.sdc
	@mkdir -p $(LANE_BUILD)/views
	@for corner in $(LANE_CORNERS); do \
	  for mode in $(LANE_MODES); do \
	    echo "== lane views $$corner $$mode"; \
	    BUILD=$(BUILD) LANE_CORNER=$$corner LANE_MODE=$$mode \
	      $(call run_layout,flow/bacq_lane/views.tcl,$(LANE_BUILD)/logs/views_$${corner}_$$mode.log) > /dev/null 2>&1 \
	      || { tail -n 30 $(LANE_BUILD)/logs/views_$${corner}_$$mode.log; exit 1; }; \
	    grep -E "^flow:" $(LANE_BUILD)/logs/views_$${corner}_$$mode.log || true; \
	  done; \
	done

# Hold the placed lane to the floorplan and scan targets
.PHONY: lane-check lane-check-final
lane-check: $(LANE_BUILD)/place.odb
	python3 scripts/check_floorplan.py $(LANE_BUILD)/place.def

# Hold the routed lane to the same targets and its M6 band
lane-check-final: $(LANE_BUILD)/final.odb
	python3 scripts/check_floorplan.py --routed $(LANE_BUILD)/final.def

# Leave the default goal to the main Makefile
ifeq ($(.DEFAULT_GOAL),synth)
.DEFAULT_GOAL :=
endif
