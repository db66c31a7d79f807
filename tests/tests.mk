# Coverage and mutant targets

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
