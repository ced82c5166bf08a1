# Sign-off runs and the test command of the README

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12
SIGNOFF_FUNCTION ?= lock,design,bench,mutants

.PHONY: test bench-signoff cases-check

# Committed cases must be exactly what the model writes
cases-check: model-cases
	git diff --exit-code --stat -- tests/cases

bench-signoff:
	$(SIGNOFF) run signoff/filbert_iex.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out $(OUT)/signoff/filbert_iex.function
	$(SIGNOFF) run signoff/iex_channel.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(OUT)/signoff/iex_channel.function

# The summary line is reached only when every step passed, since make stops
# at the first failure
test: cases-check bench-signoff ci-flow check-cells-cases check-floorplan-cases
	@echo "make test: 5 passed, 0 failed"
