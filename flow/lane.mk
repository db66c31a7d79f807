# Synthesis of both levels and the lane partition's layout

LANE_BUILD  := $(BUILD)/bacq_lane
SYNTH_BUILD := $(BUILD)/synth

# Read each level's sources from its design description. Units that are not
# committed yet are taken from stand-ins under $(SYNTH_BUILD)/stubs/LEVEL.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
level_sources = $(wildcard $(call design_files,$(1))) $(wildcard $(SYNTH_BUILD)/stubs/$(1)/*.sv)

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

$(SYNTH_BUILD)/bacq_top/synth.v: $(call level_sources,bacq_top) constraints/bacq_top_func.sdc tools/synth.tcl
	$(call synthesize_level,bacq_top)
