# Synthesis and place-and-route commands for the Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
TOOL_THREADS ?= 8

# Synthesis effort and goal
SYNTH_EFFORT ?= high
SYNTH_GOAL ?= area

# synthesize: OUT_DIR, TOP, RTL, SDC, LIBERTY, LEF, BLACKBOXES, RESETS, BY_UNIT
# Liberty goes standard cells first, since the first file sets the units.
define synthesize
	@mkdir -p $(1)
	@echo "synthesis: $(2)"
	@SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
	SYNTH_LIBS="$(5)" SYNTH_LEFS="$(6)" SYNTH_BLACKBOXES="$(7)" SYNTH_RESETS="$(8)" \
	SYNTH_DONT_USE=$(LIB)/dont_use.txt SYNTH_THREADS=$(TOOL_THREADS) IEX_MODE=flow \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GOAL=$(SYNTH_GOAL) SYNTH_BY_UNIT=$(if $(9),1,0) \
	$(GATESYN) --run-record $(1)/run.json $(ROOT)/tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log
endef

# flow: WORK_DIR, CONFIG, NETLIST, STAGES, VARIANT (base unless given)
# The stock flow's stages run on the place-and-route tool from the
# synthesized netlist. The do- targets run every stage asked for, whatever
# the dates: the Makefile's content stamps decide what is stale.
define flow
	@mkdir -p $(1)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(ROOT)/$(2) WORK_HOME=$(1) FLOW_VARIANT=$(if $(5),$(5),base) \
	    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) \
	    SYNTH_NETLIST_FILES=$(3) IEX_ROOT=$(ROOT) IEX_BUILD=$(OUT) \
	    IEX_REPAIR_SETTINGS=$(ROOT)/tools/repair_$(notdir $(patsubst %/,%,$(dir $(2)))).tcl \
	    $(4)
endef

# antenna_eco: ODB, ODB_OUT, LEFS, WORK_DIR
# The place-and-route tool's antenna check reads a net as protected where
# its diode is joined only on a higher metal; OpenROAD's checker, which
# sign-off uses too, counts the lower metals without it. Up to three rounds:
# the routed level goes out as DEF, OpenROAD lists the violated pins, and
# each gets a diode under the net's wire on that layer and a new route. What
# is left after three rounds is printed, and the layout goes on as it is.
OPENROAD ?= openroad
define antenna_eco
	@mkdir -p $(strip $(4))
	@rm -f $(strip $(4))/round*
	@cp $(strip $(1)) $(strip $(4))/round0.odb
	@for round in 1 2 3 4; do \
	    previous=$(strip $(4))/round$$((round - 1)).odb; \
	    IEX_ODB=$$previous IEX_DEF=$(strip $(4))/round$$round.def IEX_VERILOG=$(strip $(4))/round$$round.v \
	    $(LAYPNR) -exit $(ROOT)/flow/scripts/export_def.tcl > $(strip $(4))/round$$round.def.log 2>&1 \
	    || { tail -20 $(strip $(4))/round$$round.def.log; exit 1; }; \
	    IEX_LEFS="$(3)" IEX_DEF=$(strip $(4))/round$$round.def IEX_ANTENNA_NETS=$(strip $(4))/round$$round.nets \
	    $(OPENROAD) -threads $(TOOL_THREADS) -exit $(ROOT)/flow/scripts/antenna_nets.tcl \
	    > $(strip $(4))/round$$round.nets.log 2>&1 || { tail -20 $(strip $(4))/round$$round.nets.log; exit 1; }; \
	    test -f $(strip $(4))/round$$round.nets || { echo "antenna ECO: no list of nets in round $$round"; exit 1; }; \
	    tail -1 $(strip $(4))/round$$round.nets.log; \
	    if [ ! -s $(strip $(4))/round$$round.nets ]; then break; fi; \
	    if [ $$round = 4 ]; then echo "antenna ECO: left after three rounds:"; cat $(strip $(4))/round$$round.nets; break; fi; \
	    IEX_ODB=$$previous IEX_ANTENNA_NETS=$(strip $(4))/round$$round.nets IEX_ANTENNA_ROUND=$$round \
	    IEX_ODB_OUT=$(strip $(4))/round$$round.odb IEX_DRC_OUT=$(dir $(strip $(2)))5_route_drc.rpt \
	    $(LAYPNR) -threads $(TOOL_THREADS) -exit $(ROOT)/flow/scripts/antenna_eco.tcl > $(strip $(4))/round$$round.log 2>&1 \
	    || { tail -20 $(strip $(4))/round$$round.log; exit 1; }; \
	    grep -h "^antenna_eco:" $(strip $(4))/round$$round.log; \
	done; \
	last=$$(ls $(strip $(4))/round*.odb | sort -V | tail -1); cp $$last $(strip $(2))
endef

# export_def: ODB, DEF; the netlist goes beside the DEF
define export_def
	@IEX_ODB=$(1) IEX_DEF=$(2) IEX_VERILOG=$(basename $(2)).v $(LAYPNR) -exit $(ROOT)/flow/scripts/export_def.tcl > $(2).log 2>&1 \
	|| { tail -20 $(2).log; exit 1; }
endef

# partition_view: ODB, VIEWS_DIR, TREE_BUILT, CORNER
define partition_view
	@mkdir -p $(2)
	@echo "views: iex_channel $(4)"
	@IEX_CORNER=$(4) IEX_VIEWS=$(2) IEX_ODB=$(1) IEX_TREE_BUILT=$(3) IEX_ROUTED=$(CHANNEL_ROUTED) \
	IEX_LIBS="$(call corner_libs,$(4),$(CHANNEL_MACROS))" \
	IEX_SDC_FILE=$(ROOT)/constraints/iex_channel.sdc DESIGN_NAME=iex_channel PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit $(ROOT)/flow/scripts/abstract.tcl > $(2)/$(4).log 2>&1 \
	|| { tail -20 $(2)/$(4).log; exit 1; }
endef

# check_floorplan: LEVEL, ODB, NETLIST, CONFIG
define check_floorplan
	IEX_LEVEL=$(1) IEX_ODB=$(2) IEX_NETLIST=$(3) IEX_CONFIG=$(4) IEX_PENDING=$(ROOT)/signoff/pending \
	$(LAYPNR) -exit $(ROOT)/scripts/check_floorplan.tcl
endef

# check_sram_advance: ODB, CORNER, LIBS, SDC
define check_sram_advance
	IEX_ODB=$(1) IEX_CORNER=$(2) IEX_LIBS="$(3)" IEX_SDC_FILE=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit $(ROOT)/scripts/check_sram_advance.tcl
endef

# sram_advance_removed: ODB, CASE_ODB
define sram_advance_removed
	@mkdir -p $(dir $(2))
	IEX_ODB=$(1) IEX_CASE_ODB=$(2) $(LAYPNR) -exit $(ROOT)/tests/cases/sram_advance_removed.tcl
endef

# stage_report: ODB, SDC, SLOW_LIBS, FAST_LIBS, TREE_BUILT, STAGE, LOG, ROUTED, DRC_REPORT
define stage_report
	@IEX_ODB=$(1) IEX_SDC_FILE=$(2) IEX_LIBS_SLOW="$(3)" IEX_LIBS_FAST="$(4)" IEX_TREE_BUILT=$(5) \
	IEX_ROUTED=$(if $(8),1,0) IEX_DRC_REPORT=$(9) IEX_PENDING=$(ROOT)/signoff/pending \
	IEX_STAGE=$(6) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit $(ROOT)/flow/scripts/stage_report.tcl > $(7) 2>&1 || { tail -20 $(7); exit 1; }
	@grep "^figures:\|^routing:\|^PENDING:" $(7)
endef

# equivalence: WORK_DIR, TOP, NETLIST, STAGES, BLACKBOXES, LIBERTY
define equivalence
	@echo "equivalence: $(2)"
	@EQUIV_THREADS=$(TOOL_THREADS) bash $(ROOT)/tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(RTL_FILES)
endef

# route_eco: ODB, SDC, SLOW_LIBS, FAST_LIBS, ODB_OUT, SDC_OUT, LOG[, ANTENNA_MARGIN[, CORNERS[, HOLD_MARGIN]]]
# Repair on extracted wires of the routed database and route again, the
# margins as the flow's own repair has them; with an antenna margin (percent),
# nets that near an antenna limit get diodes too, and CORNERS = fast loads
# the fast corner alone
define route_eco
	@mkdir -p $(dir $(5))
	@echo "route ECO: $(notdir $(1))"
	@IEX_ODB=$(1) IEX_SDC_FILE=$(2) IEX_LIBS_SLOW="$(3)" IEX_LIBS_FAST="$(4)" \
	IEX_ODB_OUT=$(5) IEX_SDC_OUT=$(6) IEX_DRC_OUT=$(dir $(5))5_route_drc.rpt IEX_DONT_USE="$$(cat $(LIB)/dont_use.txt)" \
	IEX_SETUP_MARGIN=$(ECO_SETUP_MARGIN) IEX_HOLD_MARGIN=$(if $(10),$(10),$(ECO_HOLD_MARGIN)) \
	IEX_CAP_MARGIN=$(ECO_CAP_MARGIN) IEX_SLEW_MARGIN=$(ECO_SLEW_MARGIN) IEX_ANTENNA_MARGIN=$(8) IEX_CORNERS="$(9)" IEX_PORT_BUFFERS=$(ECO_PORT_BUFFERS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(TOOL_THREADS) -exit $(ROOT)/tools/route_eco.tcl > $(7) 2>&1 || { tail -20 $(7); exit 1; }
	@grep -h "^worst slack\|^tns" $(7)
endef

# tap_eco: ODB, SDC, SLOW_LIBS, FAST_LIBS, ODB_OUT, LOG, WINDOW
define tap_eco
	@mkdir -p $(dir $(5))
	@echo "tap ECO: $(notdir $(1))"
	@IEX_ODB=$(1) IEX_SDC_FILE=$(2) IEX_LIBS_SLOW="$(3)" IEX_LIBS_FAST="$(4)" IEX_ODB_OUT=$(5) \
	IEX_TAP_WINDOW="$(7)" IEX_TAP_CLOCK=clk PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -threads $(TOOL_THREADS) -exit $(ROOT)/flow/scripts/tap_eco.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }
	@grep -h "^tap_eco: round\|moved" $(6) | tail -12
endef

# level_parasitics: ODB, PARASITICS (estimated or extracted), SPEF, NETLIST
define level_parasitics
	@mkdir -p $(dir $(3))
	@IEX_PARASITICS_ODB=$(1) IEX_PARASITICS=$(2) IEX_SPEF=$(3) IEX_NETLIST=$(4) IEX_LIBS="$(TOP_LIBS_slow)" \
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -exit $(ROOT)/scripts/flat_timing.tcl > $(3).log 2>&1 \
	|| { tail -20 $(3).log; exit 1; }
	@tail -1 $(3).log
endef

# flat_timing: MODE, CORNER, TOP_NETLIST, TOP_SPEF, TOP_PARASITICS, TOP_TREE_BUILT, PARTITION_SPEF, SDC, REPORT
define flat_timing
	IEX_MODE=$(strip $(1)) IEX_CORNER=$(strip $(2)) \
	IEX_LIBS="$(call corner_libs,$(strip $(2)),$(CHANNEL_MACROS) $(TOP_MACROS))" IEX_TOP=filbert_iex \
	IEX_TOP_NETLIST=$(strip $(3)) IEX_TOP_SPEF=$(strip $(4)) IEX_TOP_PARASITICS=$(strip $(5)) \
	IEX_TOP_TREE_BUILT=$(strip $(6)) IEX_PARTITION_NETLIST=$(CHANNEL_ECO)/6_final.v \
	IEX_PARTITION_SPEF=$(strip $(7)) IEX_SDC_FILE=$(strip $(8)) IEX_REPORT=$(strip $(9)) \
	$(LAYPNR) -exit $(ROOT)/scripts/flat_timing.tcl
endef

# check_targets: LEVEL, ODB, NETLIST, PENDING, and for a bad input CASE and CASE_ODB
define check_targets
	IEX_LEVEL=$(strip $(1)) IEX_ODB=$(strip $(2)) IEX_NETLIST=$(strip $(3)) IEX_PENDING=$(strip $(4)) \
	IEX_LIBS=$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_slow).lib \
	$(if $(strip $(5)),IEX_CASE=$(strip $(5)) IEX_CASE_ODB=$(strip $(6))) \
	$(LAYPNR) -exit $(ROOT)/scripts/check_targets.tcl
endef
