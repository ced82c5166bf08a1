# Sign-off runs and the test command of the README

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12
# Coverage runs from RTL freeze on
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: test bench-signoff bench-signoff-top bench-signoff-channel cases-check signoff signoff-channel signoff-top

# Committed cases must be exactly what the model writes
cases-check: model-cases
	git diff --exit-code --stat -- tests/cases

# Each level's function checks in a folder of their own, so that both can
# run beside the flow
TEST_CORES ?= 4
bench-signoff: bench-signoff-top bench-signoff-channel

bench-signoff-top:
	$(SIGNOFF) run signoff/filbert_iex.toml --only $(SIGNOFF_FUNCTION) -j $(TEST_CORES) --out $(OUT)/signoff/filbert_iex.function

bench-signoff-channel:
	$(SIGNOFF) run signoff/iex_channel.toml --only lock,design,bench,coverage -j $(TEST_CORES) --out $(OUT)/signoff/iex_channel.function

# The summary line is reached only when every step passed, since make stops
# at the first failure. The two function runs (each compiles the bench, about
# 17 minutes) and the flow run side by side: the flow's tools keep their
# pinned thread count, so their results do not depend on the load. The
# equivalence proof's search does depend on the load: on three threads the
# partition's lane filter stayed undecided after 20 minutes, where eight
# threads decide it in about two. It runs after the others, alone.
test: cases-check
	$(MAKE) --no-print-directory -j 3 bench-signoff-top bench-signoff-channel ci-flow
	$(MAKE) --no-print-directory check-cells-cases check-floorplan-cases formal-mutants formal-mutants-cases gate-cases
	$(MAKE) --no-print-directory equiv
	@echo "make test: every step passed"

# Whole sign-off
# Every level from a clean build to GDS, the sign-off command on each level,
# the partition first, and the project's own checks. Every step runs, and
# the target fails at the end if any of them failed.
SIGNOFF_STEPS := final-channel abstract-channel final-top signoff-channel signoff-top \
    check-cells check-targets check-sram-advance flat-timing scan-shift xcheck formal-mutants

signoff:
	rm -rf $(OUT)/lib $(OUT)/stamps $(OUT)/cases $(CHANNEL_DIR) $(TOP_DIR)
	@failed=; for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-channel:
	$(SIGNOFF) run signoff/iex_channel.toml -j $(SIGNOFF_CORES) --out $(OUT)/signoff/iex_channel

signoff-top:
	$(SIGNOFF) run signoff/filbert_iex.toml -j $(SIGNOFF_CORES) --out $(OUT)/signoff/filbert_iex
