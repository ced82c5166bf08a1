# Reset check in four states, scan shift through every chain and the mutant
# proofs

CHECK_OUT ?= $(OUT)/shift
SCAN_FROM ?= $(OUT)

.PHONY: xcheck xcheck-cases scan-shift scan-shift-channel scan-shift-top scan-shift-cases \
    formal-mutants formal-mutants-cases

# Reset check on the RTL
XCHECK_DIR := $(CHECK_OUT)/xcheck

# xcheck: SOURCES, BENCH, DIR
# Passes on exit 0 with an XCHECK PASS line, and on nothing else.
xcheck = mkdir -p $(3) && \
    { echo "-f $(ROOT)/tb/kit_models.f"; echo "+incdir+$(ROOT)/tb/xcheck"; for file in $(1); do echo $$file; done; \
      echo $(ROOT)/tb/xcheck/$(2)_xcheck.sv; } > $(3)/$(2).f && \
    { $(call check_sim,$(3)/$(2).f,$(2)_xcheck,$(3)/$(2).log); status=$$?; grep -h "XCHECK" $(3)/$(2).log; \
      [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(3)/$(2).log || \
      { echo "xcheck: $(2) failed (exit $$status), see $(3)/$(2).log"; exit 1; }; }

xcheck:
	@$(call xcheck,$(RTL_FILES),filbert_iex,$(XCHECK_DIR))
	@$(call xcheck,$(RTL_FILES),iex_channel,$(XCHECK_DIR))

# A copy of the RTL whose skid output register (inten_tlast at the top) has
# lost its reset must fail on inten_tlast
XCHECK_BROKEN := $(XCHECK_DIR)/broken

xcheck-cases:
	@rm -rf $(XCHECK_BROKEN)
	@mkdir -p $(XCHECK_BROKEN)/rtl
	@cp $(RTL_FILES) $(XCHECK_BROKEN)/rtl/
	@sed -i "/^ *out_data <= '0;$$/d" $(XCHECK_BROKEN)/rtl/iex_skid.sv
	@[ "$$(diff rtl/iex_skid.sv $(XCHECK_BROKEN)/rtl/iex_skid.sv | grep -c '^<')" = 1 ] || \
	    { echo "xcheck-cases: iex_skid.sv has no single reset line of out_data to remove"; exit 1; }
	@if ( $(call xcheck,$(addprefix $(XCHECK_BROKEN)/rtl/,$(notdir $(RTL_FILES))),filbert_iex,$(XCHECK_BROKEN)) ) \
	    > $(XCHECK_BROKEN)/make.log 2>&1; then \
	    echo "xcheck passed the copy without the reset"; exit 1; fi
	@grep -q "^XCHECK inten_tlast unknown" $(XCHECK_BROKEN)/filbert_iex.log || \
	    { tail -5 $(XCHECK_BROKEN)/make.log; echo "xcheck broke on the copy without the reset"; exit 1; }
	@grep -h "XCHECK FAIL" $(XCHECK_BROKEN)/filbert_iex.log
	@echo "xcheck failed on the copy without the reset, as it must"

# Scan shift on the stitched netlists
# Cells are modelled from the slow Liberty at build time, the clock gates by
# hand, and the SRAMs by the kit's own models.
SHIFT_DIR := $(CHECK_OUT)/scan
SHIFT_CELLS := $(SHIFT_DIR)/cells/sg13g2_cells.v
SHIFT_MODELS := $(SHIFT_CELLS) $(ROOT)/checks/sg13g2_clock_gates.v \
    $(foreach macro,$(CHANNEL_MACROS) $(TOP_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_CHANNEL_NETLIST ?= $(SCAN_FROM)/iex_channel/final.v
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(SCAN_FROM)/filbert_iex/final.v) $(SCAN_FROM)/filbert_iex/place.v)
SCAN_CHANNEL_REPORT ?= $(SCAN_FROM)/iex_channel/scan_chains.txt
SCAN_TOP_REPORT ?= $(SCAN_FROM)/filbert_iex/scan_chains.txt

$(SHIFT_CELLS): scripts/liberty_cell_models.py $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_slow).lib
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_cell_models.py $(word 2,$^) $@

# scan_shift: TOP, NETLISTS (the level's own first), REPORT, DIR, PLUSARGS
# Passes on exit 0 with a SCAN PASS line, and on nothing else.
scan_shift = mkdir -p $(4) && echo "scan shift: $(1), $(firstword $(2))" && \
    $(PYTHON) $(ROOT)/scripts/scan_chains.py --report $(3) --netlist $(firstword $(2)) --top $(1) \
        --options $(4)/chains.f && \
    { echo "+define+FUNCTIONAL"; echo "-f $(4)/chains.f"; echo "$(5)"; \
      for file in $(SHIFT_MODELS) $(2) $(ROOT)/checks/scan_shift_tb.sv; do echo $$file; done; } > $(4)/files.f && \
    { $(call check_sim,$(4)/files.f,scan_shift_tb,$(4)/shift.log); status=$$?; \
      grep -h "^chain \|SCAN " $(4)/shift.log; \
      [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(4)/shift.log || \
      { echo "scan shift: $(1) failed (exit $$status), see $(4)/shift.log"; exit 1; }; }

scan-shift: scan-shift-channel scan-shift-top

scan-shift-channel: $(SHIFT_CELLS)
	@$(call scan_shift,iex_channel,$(SCAN_CHANNEL_NETLIST),$(SCAN_CHANNEL_REPORT),$(SHIFT_DIR)/iex_channel)

scan-shift-top: $(SHIFT_CELLS)
	@$(call scan_shift,filbert_iex,$(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST),$(SCAN_TOP_REPORT),$(SHIFT_DIR)/filbert_iex)

# A copy of the partition with one link tied low must fail on a chain, a
# shift with test_mode low must fail on every chain, and a level without a
# chain report must fail before any simulation
SHIFT_CASES := $(SHIFT_DIR)/cases

scan-shift-cases: $(SHIFT_CELLS)
	@mkdir -p $(SHIFT_CASES)
	@$(PYTHON) scripts/break_scan_link.py $(SCAN_CHANNEL_NETLIST) $(SHIFT_CASES)/iex_channel_broken.v
	@if ( $(call scan_shift,iex_channel,$(SHIFT_CASES)/iex_channel_broken.v,$(SCAN_CHANNEL_REPORT),$(SHIFT_CASES)/broken) ) \
	    > $(SHIFT_CASES)/broken.log 2>&1; then \
	    echo "scan shift passed a chain with a broken link"; exit 1; fi
	@grep "^chain .* FAIL" $(SHIFT_CASES)/broken.log || \
	    { tail -5 $(SHIFT_CASES)/broken.log; echo "scan shift broke on the broken link"; exit 1; }
	@if ( $(call scan_shift,iex_channel,$(SCAN_CHANNEL_NETLIST),$(SCAN_CHANNEL_REPORT),$(SHIFT_CASES)/resets,+functional_resets) ) \
	    > $(SHIFT_CASES)/resets.log 2>&1; then \
	    echo "scan shift passed with test_mode low"; exit 1; fi
	@grep -q "^chain .* FAIL" $(SHIFT_CASES)/resets.log && ! grep "^chain .* PASS" $(SHIFT_CASES)/resets.log || \
	    { tail -5 $(SHIFT_CASES)/resets.log; echo "scan shift broke or passed a chain with test_mode low"; exit 1; }
	@echo "$$(grep -c '^chain .* FAIL' $(SHIFT_CASES)/resets.log) chains failed with test_mode low"
	@if $(PYTHON) scripts/scan_chains.py --report $(SHIFT_CASES)/missing/scan_chains.txt \
	    --netlist $(SCAN_CHANNEL_NETLIST) --top iex_channel --options $(SHIFT_CASES)/missing.f; then \
	    echo "scan shift passed a level without a chain report"; exit 1; fi
	@echo "scan shift failed on the broken link, with test_mode low and on the missing report, as it must"

# Proofs that two surviving mutants reach no port
FORMAL_DIR := $(OUT)/formal
FORMAL_PROOFS := centroid_held_valid queue_pin_update
SBY ?= sby

# formal_run: PROOF, TASK, STATUS, EXIT
# sby finds the files of a proof relative to the folder it runs in, so it
# runs from checks/formal. The task passes only when it ends in STATUS with
# exit code EXIT, so an error, a time-out or an undecided proof never does.
formal_run = ( cd $(ROOT)/checks/formal && $(SBY) -f --prefix $(FORMAL_DIR)/$(1) $(1).sby $(2) ) \
        > $(FORMAL_DIR)/$(1)_$(2).log 2>&1; status=$$?; \
    grep -h "DONE\|summary: Elapsed clock\|failed assertion\|reached cover" $(FORMAL_DIR)/$(1)_$(2).log | \
        sed "s/^SBY *[0-9:]* \[[^]]*\] \(summary: *\)\{0,1\}/$(1) $(2): /"; \
    [ $$status -eq $(4) ] && grep -q "DONE ($(3), rc=$(4))" $(FORMAL_DIR)/$(1)_$(2).log

formal-mutants:
	@mkdir -p $(FORMAL_DIR)
	@for proof in $(FORMAL_PROOFS); do for task in proof reach; do \
	    $(call formal_run,$${proof},$${task},PASS,0) || failed="$$failed $$proof/$$task"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "formal-mutants failed:$$failed, see $(FORMAL_DIR)"; exit 1; fi
	@echo "formal-mutants: both proofs pass and reach their condition"

# Each control must fail on its own assertion, not on an error
formal-mutants-cases:
	@mkdir -p $(FORMAL_DIR)
	@for proof in $(FORMAL_PROOFS); do \
	    if $(call formal_run,$${proof},control,FAIL,2) && \
	        grep -q "failed assertion .*u_$$proof\." $(FORMAL_DIR)/$${proof}_control.log; then :; \
	    else failed="$$failed $$proof"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "formal-mutants-cases: control passed or broke:$$failed, see $(FORMAL_DIR)"; exit 1; fi
	@echo "formal-mutants-cases: both controls failed, as they must"
