# Tool commands

# Message of the global router on gcells over capacity
overflow_message = GRT-9010

# Synthesize one level: $(call run_synthesis,LEVEL,OUTPUT_FOLDER,SOURCES)
run_synthesis = gatesyn tools/synth.tcl $(1) $(2) $(3)

# Run one layout script on pinned threads: $(call run_layout,SCRIPT,LOG)
# Every session reads the layout tool's own commands from tools/layout_hooks.tcl.
run_layout = LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) laypnr -threads 4 -no_splash -exit -log $(2) $(1)

# Prove a netlist equal to its RTL within PROOF_WALL seconds of search
PROOF_WALL ?= 900

# Prove a synthesized level: $(call run_proof,LEVEL,SYNTHESIS_FOLDER,SOURCES)
run_proof = PROOF_WALL=$(PROOF_WALL) bash tools/prove_netlist.sh $(1) $(2)/synth.v $(BUILD)/proof/$(1)/synth $(3)

# Prove any netlist of a level: $(call run_netlist_proof,LEVEL,NETLIST,PROOF_FOLDER,SOURCES)
# A netlist without stages beside it takes those of the level's synthesis.
run_netlist_proof = PROOF_WALL=$(PROOF_WALL) PROOF_STAGES=$(BUILD)/synth/$(1)/stages bash tools/prove_netlist.sh $(1) $(2) $(3) $(4)

# Write a partition's GDS from its final database: $(call run_gds,FOLDER,LOG)
run_gds = LAYOUT_FOLDER=$(1) laypnr -threads 4 -no_splash -exit -log $(2) tools/write_gds.tcl

# Stream a level's final database to GDS: $(call run_gds,LAYOUT_FOLDER,LOG)
run_gds = LAYOUT_FOLDER=$(1) laypnr -threads 4 -no_splash -exit -log $(2) tools/write_gds.tcl

# Run a simulation from a file list: $(call run_sim,FILE_LIST,TOP)
run_sim = poppy sim -f $(1) --top $(2) --threads 4 --build-threads 4

# Proofs of the top and of any netlist
# TOP_PROOF_NETLIST takes the top's routed netlist once it exists. The proof
# folder is named after the netlist, so each netlist keeps its own results.
TOP_PROOF_NETLIST ?= $(BUILD)/synth/bacq_top/synth.v

.PHONY: prove-top prove-top-mutant prove-netlist

prove-top: $(TOP_PROOF_NETLIST)
	$(call run_netlist_proof,bacq_top,$<,$(BUILD)/proof/bacq_top/$(basename $(notdir $<)),$(call level_sources,bacq_top))

# Prove a netlist that is already built: make prove-netlist LEVEL=bacq_lane NETLIST=build/bacq_lane/final.v
prove-netlist:
	@test -n "$(LEVEL)" -a -n "$(NETLIST)" || (echo "prove: give LEVEL and NETLIST"; exit 1)
	$(call run_netlist_proof,$(LEVEL),$(NETLIST),$(BUILD)/proof/$(LEVEL)/$(basename $(notdir $(NETLIST))),$(call level_sources,$(LEVEL)))

# Check that the top's proof fails on a netlist with one gate changed
# The gate is an AND or OR gate with few loads before the register of
# ahb_hreadyout, preferably one that reads a bus input, so that its change
# shows at a port within a bus transfer. Only a verdict of not equivalent
# passes this check, because a budget that runs out proves nothing.
prove-top-mutant: $(BUILD)/synth/bacq_top/synth.v
	@rm -rf $(BUILD)/proof/mutant && mkdir -p $(BUILD)/proof/mutant
	python3 scripts/mutate_netlist.py $< $(BUILD)/proof/mutant/synth.v --near ahb_hreadyout
	cp -r $(<D)/stages $(BUILD)/proof/mutant/stages
	status=0; $(call run_netlist_proof,bacq_top,$(BUILD)/proof/mutant/synth.v,$(BUILD)/proof/bacq_top/mutant,$(call level_sources,bacq_top)) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "prove: the changed gate was not found (exit $$status)"; exit 1; fi; \
	  echo "prove: the changed gate was found, as expected"

# Time the lane's clock latency under its own extraction and a given SPEF
# make lane-latency-probe PROBE_SPEF=<sign-off folder>/parasitics/SS.spef
.PHONY: lane-latency-probe
lane-latency-probe: $(BUILD)/bacq_lane/final.odb
	@test -n "$(PROBE_SPEF)" || { echo "probe: give PROBE_SPEF"; exit 1; }
	BUILD=$(BUILD) PROBE_SPEF=$(abspath $(PROBE_SPEF)) laypnr -threads 4 -no_splash -exit \
	  -log $(BUILD)/bacq_lane/logs/latency_probe.log scripts/lane_latency_probe.tcl > /dev/null
	@grep -E "^probe:" $(BUILD)/bacq_lane/logs/latency_probe.log
