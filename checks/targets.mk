# Flat timing across the hierarchy, and the targets that sign-off does not measure

.PHONY: flat-timing flat-timing-cases check-targets check-targets-channel check-targets-top check-targets-cases

FLAT := $(OUT)/flat

# The top's latest database: routed levels are extracted, the others get
# estimates from their placement, and the tree counts from 4_cts on.
TOP_LAST_ODB ?= $(firstword $(wildcard $(TOP_ECO)/6_final.odb $(TOP_RESULTS)/5_2_route.odb \
    $(TOP_RESULTS)/4_cts.odb) $(TOP_RESULTS)/3_place.odb)
TOP_LAST_STAGE := $(basename $(notdir $(TOP_LAST_ODB)))
TOP_PARASITICS := $(if $(filter 5_% 6_%,$(TOP_LAST_STAGE)),extracted,estimated)
TOP_TREE_BUILT := $(if $(filter 3_%,$(TOP_LAST_STAGE)),0,1)

# Parasitics and netlists of both levels
$(FLAT)/filbert_iex.spef $(FLAT)/filbert_iex.v &: $(TOP_LAST_ODB)
	$(call level_parasitics,$<,$(TOP_PARASITICS),$(FLAT)/filbert_iex.spef,$(FLAT)/filbert_iex.v)

# The flow writes these beside 6_final.odb. This rule serves only where it
# did not.
$(CHANNEL_ECO)/6_final.spef $(CHANNEL_ECO)/6_final.v &: $(CHANNEL_ECO)/6_final.odb
	$(call level_parasitics,$<,extracted,$(CHANNEL_ECO)/6_final.spef,$(CHANNEL_ECO)/6_final.v)

# One session for each mode and corner: setup at slow, hold at fast. Each log
# ends with its exit status, so that all four run before the verdict.
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_INPUTS := $(FLAT)/filbert_iex.spef $(FLAT)/filbert_iex.v $(CHANNEL_ECO)/6_final.spef \
    $(CHANNEL_ECO)/6_final.v constraints/filbert_iex.sdc scripts/flat_timing.tcl

# Port budgets are taken at the registers that the top alone takes them at,
# from a session of the top with the partition's timing view (the .ref file
# of each mode and corner; scripts/flat_timing.tcl says why).
flat_session = $(call flat_timing,$(word 1,$(subst _, ,$(1))),$(word 2,$(subst _, ,$(1))),$(FLAT)/filbert_iex.v,\
    $(FLAT)/filbert_iex.spef,$(TOP_PARASITICS),$(TOP_TREE_BUILT),$(2),$(3),$(4))
flat_view = $(CHANNEL_VIEWS)/iex_channel_$(word 2,$(subst _, ,$(1))).lib

.PRECIOUS: $(FLAT)/%.ref
$(FLAT)/%.ref: $(FLAT_INPUTS) $(CHANNEL_VIEW_FILES) FORCE
	@mkdir -p $(@D)
	@IEX_PARTITION_VIEW=$(call flat_view,$*) IEX_PORT_REFERENCE_FILE=$@ \
	$(call flat_session,$*,$(CHANNEL_ECO)/6_final.spef,$(ROOT)/constraints/filbert_iex.sdc,) \
	    > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(FLAT)/%.log: $(FLAT)/%.ref $(FLAT_INPUTS) FORCE
	@mkdir -p $(@D)
	@echo "flat timing: $*"
	@IEX_PORT_REFERENCES=$< $(call flat_session,$*,$(CHANNEL_ECO)/6_final.spef,$(ROOT)/constraints/filbert_iex.sdc,\
	    $(FLAT)/$*.rpt) > $@.new 2>&1; echo "exit $$?" >> $@.new; mv $@.new $@

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session).log)
	@grep -h "^flat_timing: [fs][a-z]* [sf][a-z]* \|^[fs][a-z]* [sf][a-z]* [sh][a-z]*: WNS\|^failing\|^FAIL\|^ports:" $^
	@for log in $^; do tail -1 $$log | grep -q "^exit 0$$" || failed="$$failed $$(basename $$log .log)"; done; \
	if [ -n "$$failed" ]; then echo "flat-timing failed:$$failed"; exit 1; fi

# The check must fail on each of these: a missing partition SPEF, one cut
# after its first 1,000 nets, a core clock tightened to 3.0 ns, and port
# budgets at a register that the top does not have
FLAT_CASES := $(OUT)/cases/flat

flat-timing-cases: $(FLAT_INPUTS) $(FLAT)/func_slow.ref
	@mkdir -p $(FLAT_CASES)
	@awk '/^\*D_NET/ { nets++ } nets <= 1000' $(CHANNEL_ECO)/6_final.spef > $(FLAT_CASES)/iex_channel_cut.spef
	@sed 's/? 40.0 : 6.45}/? 40.0 : 3.0}/' constraints/filbert_iex.sdc > $(FLAT_CASES)/filbert_iex_3ns.sdc
	@! cmp -s constraints/filbert_iex.sdc $(FLAT_CASES)/filbert_iex_3ns.sdc || \
	    { echo "flat-timing-cases: the clock period was not found in the SDC"; exit 1; }
	@echo "clk u_missing/CLK ring_clk u_missing/CLK" > $(FLAT_CASES)/missing_register.ref
	@status=0; \
	for case in missing_spef cut_spef tight_clock missing_register; do \
	    spef=$(CHANNEL_ECO)/6_final.spef; sdc=$(ROOT)/constraints/filbert_iex.sdc; refs=$(FLAT)/func_slow.ref; \
	    case $$case in \
	        missing_spef) spef=$(FLAT_CASES)/iex_channel_missing.spef; expect="FAIL inputs: cannot read";; \
	        cut_spef) spef=$(FLAT_CASES)/iex_channel_cut.spef; expect="FAIL parasitics";; \
	        tight_clock) sdc=$(FLAT_CASES)/filbert_iex_3ns.sdc; expect="FAIL, negative setup slack";; \
	        missing_register) refs=$(FLAT_CASES)/missing_register.ref; expect="FAIL port budgets";; \
	    esac; \
	    if IEX_PORT_REFERENCES=$$refs $(call flat_timing,func,slow,$(FLAT)/filbert_iex.v,$(FLAT)/filbert_iex.spef,$(TOP_PARASITICS),\
	        $(TOP_TREE_BUILT),$$spef,$$sdc,$(FLAT_CASES)/$$case.rpt) > $(FLAT_CASES)/$$case.log 2>&1; then \
	        echo "flat_timing passed the case $$case"; status=1; \
	    elif grep -q "$$expect" $(FLAT_CASES)/$$case.log; then \
	        echo "$$case: $$(grep -m1 "$$expect" $(FLAT_CASES)/$$case.log)"; \
	    else echo "flat_timing broke on the case $$case"; tail -5 $(FLAT_CASES)/$$case.log; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat_timing failed on all four bad inputs, as it must"; fi; exit $$status

# Targets on each level's routed database (the top's latest until it is routed)
check-targets: check-targets-channel check-targets-top

check-targets-channel: $(CHANNEL_ECO)/6_final.odb
	$(call check_targets,channel,$<,$(CHANNEL_NETLIST),$(ROOT)/signoff/pending)

check-targets-top: $(TOP_LAST_ODB)
	$(call check_targets,top,$<,$(TOP_NETLIST),$(ROOT)/signoff/pending)

# Each target must fail on a copy of the database with one fault, and
# utilization on the routed netlist in place of the synthesized one. The die
# area fails on the real top once the pending list is left out.
TARGET_CASES := channel:hold_buffers:hold_buffers channel:routing_layers:routing_layers \
    channel:supply_layers:supply_layers channel:pin_edges:pin_edges channel:pin_edges:pin_layers \
    channel:macro_orientation:macro_orientation top:channels:channels top:outline:die_aspect \
    top:macro_orientation:macro_orientation channel:none:utilization top:none:die_area
TARGET_CASES_DIR := $(OUT)/cases/targets

check-targets-cases: $(CHANNEL_ECO)/6_final.odb $(CHANNEL_ECO)/6_final.v $(TOP_LAST_ODB)
	@mkdir -p $(TARGET_CASES_DIR)
	@status=0; \
	for entry in $(TARGET_CASES); do \
	    level=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; item=$${rest#*:}; \
	    if [ $$level = channel ]; then odb=$(CHANNEL_ECO)/6_final.odb; netlist=$(CHANNEL_NETLIST); \
	    else odb=$(TOP_LAST_ODB); netlist=$(TOP_NETLIST); fi; \
	    pending=$(ROOT)/signoff/pending; log=$(TARGET_CASES_DIR)/$$level.$$item.log; \
	    if [ $$case != none ]; then \
	        $(call check_targets,$$level,$$odb,$$netlist,$$pending,$$case,$(TARGET_CASES_DIR)/$$level.$$case.odb) \
	            > $$log 2>&1 || { echo "check_targets could not make the case $$case"; tail -5 $$log; status=1; continue; }; \
	        odb=$(TARGET_CASES_DIR)/$$level.$$case.odb; \
	    elif [ $$item = utilization ]; then netlist=$(CHANNEL_ECO)/6_final.v; \
	    else pending=/dev/null; fi; \
	    if $(call check_targets,$$level,$$odb,$$netlist,$$pending) > $$log 2>&1; then \
	        echo "check_targets passed the case $$level $$case"; status=1; \
	    elif grep -q "^FAIL $$item:" $$log; then echo "$$level $$case: $$(grep -m1 "^FAIL $$item:" $$log)"; \
	    else echo "check_targets broke on the case $$level $$case"; tail -5 $$log; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check_targets failed on all $(words $(TARGET_CASES)) bad inputs, as it must"; fi; \
	exit $$status
