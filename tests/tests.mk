# Coverage, mutant and detection targets

BUILD ?= build
THREADS ?= 4
LEVELS ?= bacq_lane bacq_top

.PHONY: coverage mutants

# Run the coverage check at each level
coverage:
	@for level in $(LEVELS); do \
	  echo "== coverage $$level"; \
	  signoff run signoff/$$level.toml --only coverage -j $(THREADS) --out $(BUILD)/signoff/$$level.coverage || exit 1; \
	done

# Run the mutant check at each level
mutants:
	@for level in $(LEVELS); do \
	  echo "== mutants $$level"; \
	  signoff run signoff/$$level.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/$$level.mutants || exit 1; \
	done

# Preamble detection runs
# Sign-off runs rotation, rotation_dc, quiet, quiet_long, edges and noise with
# seed 1 as the parts of its detection run, and this target runs each alone over more seeds. It fails
# when any run fails or ends without a verdict.
ifeq ($(origin run_sim),undefined)
-include tools/tools.mk
endif

DETECTION := $(BUILD)/detection
DETECTION_TESTS ?= rotation rotation_dc quiet quiet_long edges noise
DETECTION_SEEDS ?= 1 2 3

.PHONY: detection

detection:
	@test -n '$(value run_sim)' || { echo "detection: FAIL, no simulator command (run_sim)"; exit 1; }
	@mkdir -p $(DETECTION)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
	  designs/bacq_top.json > $(DETECTION)/bench.f
	@echo tests/unit/kit_cells.sv >> $(DETECTION)/bench.f
	@passed=0; failed=0; \
	for seed in $(DETECTION_SEEDS); do for test in $(DETECTION_TESTS); do \
	  log=$(DETECTION)/$${test}_$$seed.log; \
	  echo "== detection $$test seed $$seed"; \
	  status=0; $(call run_sim,$(DETECTION)/bench.f,bacq_tb) +test=$$test +seed=$$seed > $$log 2>&1 || status=$$?; \
	  grep "^FIGURE" $$log || true; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then \
	    passed=$$((passed + 1)); echo "$$test seed $$seed: BENCH PASS"; \
	  else \
	    failed=$$((failed + 1)); \
	    if grep -q "^BENCH" $$log; then grep "^BENCH" $$log | tail -n 1; else tail -n 5 $$log; fi; \
	    echo "$$test seed $$seed: FAILED (exit $$status), log in $$log"; \
	  fi; \
	done; done; \
	echo "detection: $$passed passed, $$failed failed"; test $$failed -eq 0
