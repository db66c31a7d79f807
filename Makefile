# Redondo-BurstAcq build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
THREADS ?= 4
LEVELS := bacq_lane bacq_top

export THREADS

.DEFAULT_GOAL := help

# Stages rerun when an input's content changes, not its checkout date: every
# unmodified source takes the date of the commit that last changed it.
RESTAMP ?= 1
ifeq ($(RESTAMP),1)
ifeq ($(MAKELEVEL),0)
$(info $(shell python3 scripts/restamp.py))
endif
endif

-include tools/tools.mk
-include flow/lane.mk
-include flow/top.mk
-include scripts/checks.mk
-include tests/tests.mk

.PHONY: help ci bench signoff-early model signoff views clean

help:
	@echo "make ci        checks that CI runs on every landing"
	@echo "make bench     sign-off bench, design and lock checks at both levels"
	@echo "make model     store protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then full sign-off"
	@echo "make views     hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"

# Sign-off checks on the sources
bench:
	@for level in $(LEVELS); do \
	  echo "== bench $$level"; \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

# Store protocol models
model:
	bash model/run_models.sh $(BUILD)/model

clean:
	rm -rf $(BUILD)/*

# Checks that CI runs on every landing
CI_STEPS := \
  "bench_lane signoff run signoff/bacq_lane.toml --only lock,design,bench --out $(BUILD)/signoff/bacq_lane.bench" \
  "bench_top signoff run signoff/bacq_top.toml --only lock,design,bench --out $(BUILD)/signoff/bacq_top.bench" \
  "synthesis $(MAKE) synth" \
  "prove_lane $(MAKE) prove-lane" \
  "lane_layout $(MAKE) lane-place" \
  "lane_floorplan_check $(MAKE) lane-check" \
  "early_lane signoff run signoff/bacq_lane.toml --early $(BUILD)/bacq_lane/place.def --out $(BUILD)/signoff/bacq_lane.early" \
  "lane_route $(MAKE) lane-final lane-views" \
  "lane_routed_check $(MAKE) lane-check-final" \
  "lane_gate $(MAKE) gate-lane" \
  "top_layout $(MAKE) top-place" \
  "top_floorplan_check $(MAKE) top-check" \
  "early_top signoff run signoff/bacq_top.toml --early $(BUILD)/bacq_top/3_place.def --out $(BUILD)/signoff/bacq_top.early" \
  "top_route $(MAKE) top-final" \
  "top_gate $(MAKE) gate-top" \
  "gate_selftest $(MAKE) gate-selftest" \
  "prove_top $(MAKE) prove-top" \
  "prove_lane_routed $(MAKE) prove-netlist LEVEL=bacq_lane NETLIST=$(BUILD)/bacq_lane/final.v" \
  "prove_top_routed $(MAKE) prove-netlist LEVEL=bacq_top NETLIST=$(BUILD)/bacq_top/final.v" \
  "coverage_lane signoff run signoff/bacq_lane.toml --only coverage -j 4 --out $(BUILD)/signoff/bacq_lane.coverage" \
  "coverage_top signoff run signoff/bacq_top.toml --only coverage -j 4 --out $(BUILD)/signoff/bacq_top.coverage" \
  "mutants_lane signoff run signoff/bacq_lane.toml --only mutants -j 4 --out $(BUILD)/signoff/bacq_lane.mutants" \
  "mutants_top signoff run signoff/bacq_top.toml --only mutants -j 4 --out $(BUILD)/signoff/bacq_top.mutants"

ci:
	BUILD=$(BUILD) bash scripts/ci.sh $(CI_STEPS)

# Every level to its final layout, then the full sign-off and the project checks
signoff: lane-final lane-views top-final top-views
	signoff run signoff/bacq_lane.toml -j 4 --out $(BUILD)/signoff/bacq_lane
	signoff run signoff/bacq_top.toml -j 4 --out $(BUILD)/signoff/bacq_top
	$(MAKE) checks

# Hand-off views of both levels: GDS, LEF, Liberty by corner and mode, netlist, SPEF and SDC
views: lane-final lane-views top-final top-views
	@ls -l $(BUILD)/bacq_lane/final.gds $(BUILD)/bacq_lane/final.v $(BUILD)/bacq_lane/views
	@ls -l $(BUILD)/bacq_top/final.gds $(BUILD)/bacq_top/views
