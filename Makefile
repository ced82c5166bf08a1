# Filbert-IEX build

BUILD ?= build
OUT := $(abspath $(BUILD))
ROOT := $(CURDIR)
STAMPS := $(OUT)/stamps
LIB := $(OUT)/lib
PYTHON ?= python3
TCLSH ?= tclsh

# Kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
KIT_LIBERTY := $(sort $(wildcard $(KIT)/sg13g2_stdcell/lib/*.lib))
CORNER_slow := slow_1p08V_125C
CORNER_typ := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
CHANNEL_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# corner_libs: CORNER, MACROS
corner_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CORNER_$(1)).lib \
    $(foreach macro,$(2),$(KIT)/sg13g2_sram/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)
macro_lefs = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# Sources, packages first
RTL_SOURCES := $(sort $(wildcard $(ROOT)/rtl/*.sv))
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))

# Levels
CHANNEL_DIR := $(OUT)/iex_channel
CHANNEL_RESULTS := $(CHANNEL_DIR)/results/ihp-sg13g2/iex_channel/base
CHANNEL_NETLIST := $(CHANNEL_DIR)/synth/synth.v
CHANNEL_VIEWS := $(CHANNEL_DIR)/views
CHANNEL_VIEW_FILES := $(CHANNEL_VIEWS)/iex_channel.lef \
    $(foreach corner,slow typ fast,$(CHANNEL_VIEWS)/iex_channel_$(corner).lib)
TOP_DIR := $(OUT)/filbert_iex
TOP_RESULTS := $(TOP_DIR)/results/ihp-sg13g2/filbert_iex/base
TOP_NETLIST := $(TOP_DIR)/synth/synth.v
CHANNEL_LIBS_slow := $(call corner_libs,slow,$(CHANNEL_MACROS))
CHANNEL_LIBS_fast := $(call corner_libs,fast,$(CHANNEL_MACROS))
TOP_LIBS_slow := $(call corner_libs,slow,$(TOP_MACROS)) $(CHANNEL_VIEWS)/iex_channel_slow.lib
TOP_LIBS_fast := $(call corner_libs,fast,$(TOP_MACROS)) $(CHANNEL_VIEWS)/iex_channel_fast.lib

# The partition's views come from its final database, with extracted wires.
# A view of the placed database shows the whole unbuffered clock net at the
# clk pin (7.1 pF against 25 fF after the tree), and the top's tree stalls on
# it.
CHANNEL_VIEW_DB := $(CHANNEL_DIR)/results/ihp-sg13g2/iex_channel/eco/6_final.odb
CHANNEL_TREE_BUILT := 1
CHANNEL_ROUTED := 1

# Layout scripts: each level's own, and those that both share
FLOW_SCRIPTS := $(sort $(wildcard $(ROOT)/flow/scripts/*.tcl))
SHARED_SCRIPTS := $(filter-out %/abstract.tcl %/export_def.tcl %/stage_report.tcl %/timing_waiver.tcl %/final_report.tcl %/tap_eco.tcl,\
    $(filter-out $(ROOT)/flow/scripts/channel_% $(ROOT)/flow/scripts/top_%,$(FLOW_SCRIPTS)))
CHANNEL_SCRIPTS := $(filter $(ROOT)/flow/scripts/channel_%,$(FLOW_SCRIPTS)) $(SHARED_SCRIPTS)
TOP_SCRIPTS := $(filter $(ROOT)/flow/scripts/top_%,$(FLOW_SCRIPTS)) $(SHARED_SCRIPTS)

.PHONY: all lib synth-channel place-channel cts-channel grt-channel route-channel eco-channel final-channel abstract-channel \
        synth-top place-top cts-top grt-top route-top eco-top final-top check-cells check-cells-cases \
        check-floorplan check-floorplan-cases check-sram-advance check-sram-advance-cases unit-counts equiv equiv-channel equiv-top \
        equiv-channel-listed equiv-top-listed gate-cases early \
        pictures ci-flow clean

all: place-top

include tools/tools.mk
-include tools/sim.mk
-include model/model.mk

# Content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage
# reruns for new content and never for a date alone.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

.PHONY: FORCE
FORCE:

# A recipe that fails takes its target with it, so that a stage report that
# failed after its DEF was written is not taken as passed on the next call
.DELETE_ON_ERROR:

# Approved cells
lib: $(LIB)/approved.txt

$(STAMPS)/lib.sum: scripts/approved_cells.tcl $(KIT_LIBERTY) FORCE
	$(content_stamp)

$(LIB)/approved.txt $(LIB)/dont_use.txt &: $(STAMPS)/lib.sum
	$(TCLSH) scripts/approved_cells.tcl $(LIB)

# Partition synthesis
synth-channel: $(CHANNEL_NETLIST)

$(STAMPS)/synth-channel.sum: $(RTL_FILES) constraints/iex_channel.sdc tools/synth.tcl tools/tools.mk \
        $(LIB)/dont_use.txt FORCE
	$(content_stamp)

$(CHANNEL_NETLIST): $(STAMPS)/synth-channel.sum
	$(call synthesize,$(@D),iex_channel,$(RTL_FILES),$(ROOT)/constraints/iex_channel.sdc,\
	    $(call corner_libs,slow,$(CHANNEL_MACROS)),\
	    $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(CHANNEL_MACROS)),,rst_n ring_rst_n)

# Partition layout
place-channel: $(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_DIR)/place.def

$(STAMPS)/place-channel.sum: $(CHANNEL_NETLIST) flow/iex_channel/config.mk $(CHANNEL_SCRIPTS) $(wildcard tools/repair_iex_channel.tcl) \
        constraints/iex_channel.sdc $(LIB)/dont_use.txt FORCE
	$(content_stamp)

$(CHANNEL_RESULTS)/3_place.odb: $(STAMPS)/place-channel.sum
	$(call flow,$(CHANNEL_DIR),flow/iex_channel/config.mk,$(CHANNEL_NETLIST),\
	    do-yosys do-1_synth do-floorplan do-place)

$(CHANNEL_DIR)/place.def: $(CHANNEL_RESULTS)/3_place.odb
	$(call export_def,$<,$@)
	$(call stage_report,$<,$(ROOT)/constraints/iex_channel.sdc,$(CHANNEL_LIBS_slow),$(CHANNEL_LIBS_fast),0,3_place,$(CHANNEL_DIR)/place.rpt)

cts-channel: $(CHANNEL_RESULTS)/4_cts.odb $(CHANNEL_DIR)/cts.rpt

$(STAMPS)/cts-channel.sum: $(CHANNEL_RESULTS)/3_place.odb flow/iex_channel/config.mk $(CHANNEL_SCRIPTS) FORCE
	$(content_stamp)

$(CHANNEL_RESULTS)/4_cts.odb: $(STAMPS)/cts-channel.sum
	$(call flow,$(CHANNEL_DIR),flow/iex_channel/config.mk,$(CHANNEL_NETLIST),do-cts)

$(CHANNEL_DIR)/cts.rpt: $(CHANNEL_RESULTS)/4_cts.odb
	$(call stage_report,$<,$(ROOT)/constraints/iex_channel.sdc,$(CHANNEL_LIBS_slow),$(CHANNEL_LIBS_fast),1,4_cts,$@)

grt-channel: $(CHANNEL_RESULTS)/5_1_grt.odb

$(STAMPS)/grt-channel.sum: $(CHANNEL_RESULTS)/4_cts.odb flow/iex_channel/config.mk $(CHANNEL_SCRIPTS) FORCE
	$(content_stamp)

$(CHANNEL_RESULTS)/5_1_grt.odb: $(STAMPS)/grt-channel.sum
	$(call flow,$(CHANNEL_DIR),flow/iex_channel/config.mk,$(CHANNEL_NETLIST),do-5_1_grt)

route-channel: $(CHANNEL_RESULTS)/5_2_route.odb

$(STAMPS)/route-channel.sum: $(CHANNEL_RESULTS)/5_1_grt.odb flow/iex_channel/config.mk FORCE
	$(content_stamp)

$(CHANNEL_RESULTS)/5_2_route.odb: $(STAMPS)/route-channel.sum
	$(call flow,$(CHANNEL_DIR),flow/iex_channel/config.mk,$(CHANNEL_NETLIST),do-5_2_route)

# Bank clock taps on the routed partition
# The taps are set on estimated wires, and routing moves banks and
# registers by up to 0.2 ns, so the taps are trimmed on extracted wires of
# the routed partition. The window is the specification's.
CHANNEL_ECO := $(CHANNEL_DIR)/results/ihp-sg13g2/iex_channel/eco
SRAM_ADVANCE_WINDOW := 0.85 1.2 0.37

$(STAMPS)/tap-eco-channel.sum: $(CHANNEL_RESULTS)/5_2_route.odb flow/scripts/tap_eco.tcl tools/tools.mk \
        constraints/iex_channel.sdc FORCE
	$(content_stamp)

$(CHANNEL_ECO)/5_2_1_taps.odb: $(STAMPS)/tap-eco-channel.sum
	$(call tap_eco,$(CHANNEL_RESULTS)/5_2_route.odb,$(ROOT)/constraints/iex_channel.sdc,\
	    $(CHANNEL_LIBS_slow),$(CHANNEL_LIBS_fast),$@,$(CHANNEL_DIR)/tap_eco.log,$(SRAM_ADVANCE_WINDOW))

# Margins of the route ECO at both levels
# The extraction rules are nominal and sign-off reads the slow corner at
# 1.12 times their capacitance, so load and slew keep 15% and 10% in hand.
# The ECO's nominal reading of setup came out up to 0.05 ns better than the
# stage report's, with both corners loaded. Sign-off read a recovery path of
# the partition's reset tree, 5.8 ns of buffers and long wires, 0.117 ns
# worse than the flow's nominal reading (-0.020 against +0.098 ns), so setup
# keeps 0.15 ns.
ECO_SETUP_MARGIN := 0.15
ECO_HOLD_MARGIN := 0.05
ECO_CAP_MARGIN := 15
ECO_SLEW_MARGIN := 10
ECO_SETTINGS := $(OUT)/stamps/eco-settings.txt
# At the top, nets within 10% of an antenna limit get diodes or jumpers
# too, since sign-off read one net above the limit where the flow's check
# found none. It gave 30 jumpers and 3 diodes, but not that net
# (u_channel3/pos_data[39], 200.56 against 200 on Metal4 at sign-off), which
# the flow's check reads as protected by its diode on Metal5. The antenna
# ECO after it reads OpenROAD's checker, which counts as sign-off does.
ECO_ANTENNA_MARGIN_TOP := 10
# The top's long spine wires read up to 0.15 ns worse at sign-off, with 1.12
# times the nominal capacitance, than in the ECO's nominal reading (two
# paths at -0.065 and -0.072 ns where the ECO read +0.072 ns), so its setup
# repair aims that much higher. On the top of the flow of commit 6e4aa76
# sign-off read a FIFO bank's enable path, on long heavily loaded wires,
# 0.265 ns worse (-0.002 against +0.263 ns), so the repair aims 0.3 ns
# above setup. Private, so that the partition's ECO, when built on the way,
# keeps its own margin.
ECO_SETUP_MARGIN_TOP := 0.3
# The repair pads every end that meets hold narrowly unless its margin is
# just under zero: at the top, with 0.05 ns, it put 2,795 buffers on 109
# ends that missed by 3 ps at most (flow of commit b28294f), mostly on scan
# paths, and the top's hold buffers came to 3.79% of its cell area against
# 2%. With -0.001 ns the same route took 3 buffers, and hold may miss by at
# most that much in the ECO's reading. The partition keeps 0.05 ns.
ECO_HOLD_MARGIN_TOP := -0.001
# With both corners loaded the ECO read the top's input ports' hold up to
# 0.023 ns better than a session of the fast corner alone, as sign-off and
# flat timing take it, and flat timing then missed by 0.021 ns at 26 input
# registers. Mending them in the two-corner session against inputs 0.05 ns
# earlier took 1,570 more hold buffers (2.68% of the cell area against 2%),
# so a second pass repairs hold in a session of the fast corner alone.
ECO_FAST_HOLD_MARGIN_TOP := 0.005

$(ECO_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CAP_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_ANTENNA_MARGIN_TOP) $(ECO_SETUP_MARGIN_TOP) $(ECO_HOLD_MARGIN_TOP) $(ECO_FAST_HOLD_MARGIN_TOP)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Timing ECO on the routed partition
# The last setup and hold misses are repaired on extracted wires of the
# routed database with its final taps, and it is then routed again. Tap
# moves shift registers by up to 0.3 ns, so the repair comes after them. The
# result stands in a flow variant of its own, from which fill, the final
# report and the GDS follow.
eco-channel: $(CHANNEL_ECO)/5_2_route.odb

$(STAMPS)/eco-channel.sum: $(CHANNEL_ECO)/5_2_1_taps.odb tools/route_eco.tcl tools/tools.mk \
        constraints/iex_channel.sdc $(LIB)/dont_use.txt $(ECO_SETTINGS) FORCE
	$(content_stamp)

$(CHANNEL_ECO)/5_2_route.odb: $(STAMPS)/eco-channel.sum
	$(call route_eco,$(CHANNEL_ECO)/5_2_1_taps.odb,$(ROOT)/constraints/iex_channel.sdc,\
	    $(CHANNEL_LIBS_slow),$(CHANNEL_LIBS_fast),$@,$(CHANNEL_ECO)/5_1_grt.sdc,$(CHANNEL_DIR)/eco.log)

# Fill, final report and GDS, and the names that sign-off reads
final-channel: $(CHANNEL_DIR)/final.def $(CHANNEL_DIR)/final.gds

$(STAMPS)/final-channel.sum: $(CHANNEL_ECO)/5_2_route.odb flow/iex_channel/config.mk FORCE
	$(content_stamp)

$(CHANNEL_ECO)/6_final.odb $(CHANNEL_ECO)/6_final.gds &: $(STAMPS)/final-channel.sum
	$(call flow,$(CHANNEL_DIR),flow/iex_channel/config.mk,$(CHANNEL_NETLIST),\
	    do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds,eco)

$(CHANNEL_DIR)/final.def: $(CHANNEL_ECO)/6_final.odb
	$(call export_def,$<,$@)
	$(call stage_report,$<,$(ROOT)/constraints/iex_channel.sdc,$(CHANNEL_LIBS_slow),$(CHANNEL_LIBS_fast),1,6_final,\
	    $(CHANNEL_DIR)/final.rpt,routed,$(CHANNEL_ECO)/5_route_drc.rpt)

$(CHANNEL_DIR)/final.gds: $(CHANNEL_ECO)/6_final.gds
	cp $< $@

# Partition views for the top
abstract-channel: $(CHANNEL_VIEW_FILES)

$(STAMPS)/abstract-channel.sum: $(CHANNEL_VIEW_DB) flow/scripts/abstract.tcl \
        constraints/iex_channel.sdc FORCE
	$(content_stamp)

$(CHANNEL_VIEW_FILES) &: $(STAMPS)/abstract-channel.sum
	$(call partition_view,$(CHANNEL_VIEW_DB),$(CHANNEL_VIEWS),$(CHANNEL_TREE_BUILT),slow)
	$(call partition_view,$(CHANNEL_VIEW_DB),$(CHANNEL_VIEWS),$(CHANNEL_TREE_BUILT),typ)
	$(call partition_view,$(CHANNEL_VIEW_DB),$(CHANNEL_VIEWS),$(CHANNEL_TREE_BUILT),fast)

# Top synthesis, with the partition as a black box timed by its view
synth-top: $(TOP_NETLIST)

$(STAMPS)/synth-top.sum: $(RTL_FILES) constraints/filbert_iex.sdc tools/synth.tcl tools/tools.mk \
        $(LIB)/dont_use.txt $(CHANNEL_VIEWS)/iex_channel_slow.lib FORCE
	$(content_stamp)

$(TOP_NETLIST): $(STAMPS)/synth-top.sum
	$(call synthesize,$(@D),filbert_iex,$(RTL_FILES),$(ROOT)/constraints/filbert_iex.sdc,\
	    $(call corner_libs,slow,$(TOP_MACROS)) $(CHANNEL_VIEWS)/iex_channel_slow.lib,\
	    $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(CHANNEL_VIEWS)/iex_channel.lef,\
	    iex_channel,rst_n ring_rst_n)

# Top layout
place-top: $(TOP_RESULTS)/3_place.odb $(TOP_DIR)/place.def

$(STAMPS)/place-top.sum: $(TOP_NETLIST) flow/filbert_iex/config.mk $(TOP_SCRIPTS) $(wildcard tools/repair_filbert_iex.tcl) \
        constraints/filbert_iex.sdc $(LIB)/dont_use.txt $(CHANNEL_VIEW_FILES) FORCE
	$(content_stamp)

$(TOP_RESULTS)/3_place.odb: $(STAMPS)/place-top.sum
	$(call flow,$(TOP_DIR),flow/filbert_iex/config.mk,$(TOP_NETLIST),\
	    do-yosys do-1_synth do-floorplan do-place)

$(TOP_DIR)/place.def: $(TOP_RESULTS)/3_place.odb
	$(call export_def,$<,$@)
	$(call stage_report,$<,$(ROOT)/constraints/filbert_iex.sdc,$(TOP_LIBS_slow),$(TOP_LIBS_fast),0,3_place,$(TOP_DIR)/place.rpt)

cts-top: $(TOP_RESULTS)/4_cts.odb

$(STAMPS)/cts-top.sum: $(TOP_RESULTS)/3_place.odb flow/filbert_iex/config.mk $(TOP_SCRIPTS) FORCE
	$(content_stamp)

$(TOP_RESULTS)/4_cts.odb: $(STAMPS)/cts-top.sum
	$(call flow,$(TOP_DIR),flow/filbert_iex/config.mk,$(TOP_NETLIST),do-cts)

grt-top: $(TOP_RESULTS)/5_1_grt.odb

$(STAMPS)/grt-top.sum: $(TOP_RESULTS)/4_cts.odb flow/filbert_iex/config.mk $(TOP_SCRIPTS) FORCE
	$(content_stamp)

$(TOP_RESULTS)/5_1_grt.odb: $(STAMPS)/grt-top.sum
	$(call flow,$(TOP_DIR),flow/filbert_iex/config.mk,$(TOP_NETLIST),do-5_1_grt)

route-top: $(TOP_RESULTS)/5_2_route.odb

$(STAMPS)/route-top.sum: $(TOP_RESULTS)/5_1_grt.odb flow/filbert_iex/config.mk FORCE
	$(content_stamp)

$(TOP_RESULTS)/5_2_route.odb: $(STAMPS)/route-top.sum
	$(call flow,$(TOP_DIR),flow/filbert_iex/config.mk,$(TOP_NETLIST),do-5_2_route)

# Timing ECO on the routed top, as on the partition
TOP_ECO := $(TOP_DIR)/results/ihp-sg13g2/filbert_iex/eco

eco-top: $(TOP_ECO)/5_2_route.odb

$(STAMPS)/eco-top.sum: $(TOP_RESULTS)/5_2_route.odb tools/route_eco.tcl tools/tools.mk \
        flow/scripts/antenna_nets.tcl flow/scripts/antenna_eco.tcl flow/scripts/export_def.tcl \
        constraints/filbert_iex.sdc $(LIB)/dont_use.txt $(CHANNEL_VIEW_FILES) $(ECO_SETTINGS) FORCE
	$(content_stamp)

$(TOP_ECO)/5_2_route.odb: private ECO_SETUP_MARGIN = $(ECO_SETUP_MARGIN_TOP)
$(TOP_ECO)/5_2_route.odb: private ECO_HOLD_MARGIN = $(ECO_HOLD_MARGIN_TOP)
$(TOP_ECO)/5_2_route.odb: private ECO_PORT_BUFFERS = 1
$(TOP_ECO)/5_2_route.odb: $(STAMPS)/eco-top.sum
	$(call route_eco,$(TOP_RESULTS)/5_2_route.odb,$(ROOT)/constraints/filbert_iex.sdc,\
	    $(TOP_LIBS_slow),$(TOP_LIBS_fast),$(TOP_ECO)/5_2_route_timing.odb,$(TOP_ECO)/5_1_grt.sdc,\
	    $(TOP_DIR)/eco.log,$(ECO_ANTENNA_MARGIN_TOP))
	$(call route_eco,$(TOP_ECO)/5_2_route_timing.odb,$(ROOT)/constraints/filbert_iex.sdc,\
	    ,$(TOP_LIBS_fast),$(TOP_ECO)/5_2_route_hold.odb,$(TOP_ECO)/5_1_grt_hold.sdc,\
	    $(TOP_DIR)/eco_hold.log,,fast,$(ECO_FAST_HOLD_MARGIN_TOP))
	$(call antenna_eco,$(TOP_ECO)/5_2_route_hold.odb,$@,\
	    $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(CHANNEL_VIEWS)/iex_channel.lef,\
	    $(TOP_DIR)/antenna_eco)

final-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds

$(STAMPS)/final-top.sum: $(TOP_ECO)/5_2_route.odb flow/filbert_iex/config.mk flow/scripts/final_report.tcl \
        $(CHANNEL_DIR)/final.gds FORCE
	$(content_stamp)

$(TOP_ECO)/6_final.odb $(TOP_ECO)/6_final.gds &: $(STAMPS)/final-top.sum
	$(call flow,$(TOP_DIR),flow/filbert_iex/config.mk,$(TOP_NETLIST),\
	    do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds,eco)

$(TOP_DIR)/final.def: $(TOP_ECO)/6_final.odb
	$(call export_def,$<,$@)
	$(call stage_report,$<,$(ROOT)/constraints/filbert_iex.sdc,$(TOP_LIBS_slow),$(TOP_LIBS_fast),1,6_final,\
	    $(TOP_DIR)/final.rpt,routed,$(TOP_ECO)/5_route_drc.rpt)

$(TOP_DIR)/final.gds: $(TOP_ECO)/6_final.gds
	cp $< $@

# Cells and flip-flops by unit
# A second synthesis keeps each module apart, with logic still optimized
# across the borders, so that its cells can be counted by instance.
CHANNEL_UNITS := u_pixel_in u_line_buffer u_position_queue gen_lane[0] gen_lane[1] gen_lane[2] \
    u_fiducial_centroid u_ring_node
TOP_UNITS := u_transform u_kalman u_fiducial_scheduler u_merger u_cmap_fifo u_ring_node

unit-counts: $(CHANNEL_DIR)/units/units.txt $(TOP_DIR)/units/units.txt
	@cat $^

$(CHANNEL_DIR)/units/units.txt: $(STAMPS)/synth-channel.sum scripts/unit_counts.py
	$(call synthesize,$(@D),iex_channel,$(RTL_FILES),$(ROOT)/constraints/iex_channel.sdc,\
	    $(call corner_libs,slow,$(CHANNEL_MACROS)),\
	    $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(CHANNEL_MACROS)),,rst_n ring_rst_n,by_unit)
	$(PYTHON) scripts/unit_counts.py $(@D)/synth.v --top iex_channel --optional 'gen_lane[2]' \
	    --units $(foreach unit,$(CHANNEL_UNITS),'$(unit)') > $@

$(TOP_DIR)/units/units.txt: $(STAMPS)/synth-top.sum scripts/unit_counts.py
	$(call synthesize,$(@D),filbert_iex,$(RTL_FILES),$(ROOT)/constraints/filbert_iex.sdc,\
	    $(call corner_libs,slow,$(TOP_MACROS)) $(CHANNEL_VIEWS)/iex_channel_slow.lib,\
	    $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(CHANNEL_VIEWS)/iex_channel.lef,\
	    iex_channel,rst_n ring_rst_n,by_unit)
	$(PYTHON) scripts/unit_counts.py $(@D)/synth.v --top filbert_iex --units $(TOP_UNITS) > $@

# Disallowed instances in every netlist and layout built so far
CELL_CHECK_INPUTS := $(CHANNEL_NETLIST) $(CHANNEL_DIR)/place.def $(CHANNEL_DIR)/place.v \
    $(CHANNEL_DIR)/final.def $(CHANNEL_DIR)/final.v $(CHANNEL_DIR)/final.gds \
    $(TOP_NETLIST) $(TOP_DIR)/place.def $(TOP_DIR)/place.v \
    $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.gds

check-cells: $(LIB)/approved.txt $(CELL_CHECK_INPUTS)
	$(PYTHON) scripts/check_cells.py --approved $(LIB)/approved.txt $(CELL_CHECK_INPUTS)

# The check must fail on each of these
CELL_CASES := tests/cases/latch_netlist.v tests/cases/nand4_layout.def $(OUT)/cases/nand4_layout.gds

$(OUT)/cases/nand4_layout.gds: tests/cases/nand4_layout.def
	@mkdir -p $(@D)
	strm2gds --lefdef-lefs $(TECH_LEF),$(CELL_LEF) $< $@

check-cells-cases: $(LIB)/approved.txt $(CELL_CASES)
	@for case in $(CELL_CASES); do \
	    $(PYTHON) scripts/check_cells.py --approved $(LIB)/approved.txt $$case; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "check_cells passed or broke on $$case (exit $$status)"; exit 1; fi; \
	done
	@echo "check_cells failed on all $(words $(CELL_CASES)) bad inputs, as it must"

# Floorplan targets
check-floorplan: $(CHANNEL_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	$(call check_floorplan,channel,$(CHANNEL_RESULTS)/3_place.odb,$(CHANNEL_NETLIST),$(ROOT)/flow/iex_channel/config.mk)
	$(call check_floorplan,top,$(TOP_RESULTS)/3_place.odb,$(TOP_NETLIST),$(ROOT)/flow/filbert_iex/config.mk)

# A copy of the partition's settings at 70% must fail
check-floorplan-cases: $(CHANNEL_RESULTS)/3_place.odb
	@mkdir -p $(OUT)/cases
	sed 's/^export IEX_UTILIZATION = .*/export IEX_UTILIZATION = 70/' flow/iex_channel/config.mk \
	    > $(OUT)/cases/channel_config_70.mk
	@if $(call check_floorplan,channel,$<,$(CHANNEL_NETLIST),$(OUT)/cases/channel_config_70.mk) \
	    > $(OUT)/cases/check_floorplan.log 2>&1; then \
	    echo "check_floorplan passed a utilization setting of 70%"; exit 1; \
	else grep FAIL $(OUT)/cases/check_floorplan.log; echo "check_floorplan failed on the changed copy, as it must"; fi

# SRAM clock advance on the routed partition, both corners, one session each
check-sram-advance: $(CHANNEL_VIEW_DB)
	$(call check_sram_advance,$<,slow,$(CHANNEL_LIBS_slow),$(ROOT)/constraints/iex_channel.sdc)
	$(call check_sram_advance,$<,fast,$(CHANNEL_LIBS_fast),$(ROOT)/constraints/iex_channel.sdc)

# A copy of the tree with the SRAMs moved back onto the register leaves must
# fail, and on the window rather than on a broken run
SRAM_CASE := $(OUT)/cases/sram_advance_removed.odb

check-sram-advance-cases: $(CHANNEL_RESULTS)/4_cts.odb
	$(call sram_advance_removed,$<,$(SRAM_CASE))
	@if $(call check_sram_advance,$(SRAM_CASE),slow,$(CHANNEL_LIBS_slow),$(ROOT)/constraints/iex_channel.sdc) \
	    > $(OUT)/cases/check_sram_advance.log 2>&1; then \
	    echo "check_sram_advance passed a tree without the advance"; exit 1; fi
	@grep "A_CLK\|outside" $(OUT)/cases/check_sram_advance.log || \
	    { echo "check_sram_advance broke on the copy without the advance"; exit 1; }
	@echo "check_sram_advance failed on the copy without the advance, as it must"

# Equivalence of the last netlist of the flow with the RTL, the partition
# as a black box at the top. A level whose proof is listed in
# signoff/pending (a row "equiv_LEVEL reason") reports an undecided proof
# as PENDING, which does not stop the build; any other failure does.
equiv: equiv-channel-listed equiv-top-listed

# listed_equiv: LEVEL (channel or top), WORK_DIR
# The proof's verdict decides, not make's exit status: only an undecided
# proof that the level's row lists stands as pending.
define listed_equiv
	@rm -f $(2)/verdict
	@$(MAKE) --no-print-directory equiv-$(1) || true
	@bash $(ROOT)/checks/equiv_gate.sh $(2)/verdict equiv_$(1) $(ROOT)/signoff/pending
endef

equiv-channel-listed:
	$(call listed_equiv,channel,$(CHANNEL_DIR)/equiv)

equiv-top-listed:
	$(call listed_equiv,top,$(TOP_DIR)/equiv)

# Cases of the pending gates: the equivalence verdicts and the flow's timing
# waiver
gate-cases:
	bash tests/cases/equiv_gate_cases.sh $(OUT)/cases/equiv_gate
	$(TCLSH) tests/cases/timing_waiver_cases.tcl

equiv-channel: $(CHANNEL_DIR)/final.def
	$(call equivalence,$(CHANNEL_DIR)/equiv,iex_channel,$(CHANNEL_DIR)/final.v,$(CHANNEL_DIR)/synth/stages,,\
	    $(CHANNEL_LIBS_slow))

equiv-top: $(TOP_DIR)/final.def
	$(call equivalence,$(TOP_DIR)/equiv,filbert_iex,$(TOP_DIR)/final.v,$(TOP_DIR)/synth/stages,iex_channel,\
	    $(call corner_libs,slow,$(TOP_MACROS)))

# Early sign-off of both placed levels
early: $(CHANNEL_DIR)/place.def $(TOP_DIR)/place.def
	signoff run signoff/iex_channel.toml --early $(CHANNEL_DIR)/place.def -D build=$(BUILD)
	signoff run signoff/filbert_iex.toml --early $(TOP_DIR)/place.def -D build=$(BUILD)

# Layout pictures, kept in runs/
# Cell density of each final level, and of the top as placed, with the
# registers of the main units tinted (only registers keep their unit's name
# in the flat netlists)
CHANNEL_UNITS_TINT := gen_lane[0]=220,40,40 gen_lane[1]=240,140,0 u_line_buffer=30,90,220 \
    u_fiducial_centroid=30,170,60 u_position_queue=150,60,200 u_pixel_in=0,190,200 u_ring_node=200,200,0
TOP_UNITS_TINT := u_kalman=240,140,0 u_fiducial_scheduler=30,170,60 u_transform=220,40,40 u_merger=150,60,200
TOP_PICTURE_LEFS := $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(CHANNEL_VIEWS)/iex_channel.lef

# density_map: DEF, PNG, LEFS, UNITS, OPTIONS
define density_map
	$(PYTHON) scripts/density_map.py $(1) $(2) $(5) $(foreach lef,$(3),--lef $(lef)) \
	    $(foreach unit,$(4),--unit '$(unit)')
endef

pictures: runs/iex_channel_layout.png runs/filbert_iex_layout.png runs/filbert_iex_density.png \
    runs/filbert_iex_congestion.png

runs/iex_channel_layout.png: $(CHANNEL_DIR)/final.def scripts/density_map.py
	$(call density_map,$<,$@,$(CELL_LEF) $(call macro_lefs,$(CHANNEL_MACROS)),$(CHANNEL_UNITS_TINT),--bin 8)

runs/filbert_iex_layout.png: $(TOP_DIR)/final.def scripts/density_map.py
	$(call density_map,$<,$@,$(TOP_PICTURE_LEFS),$(TOP_UNITS_TINT),--bin 16)

runs/filbert_iex_density.png: $(TOP_DIR)/place.def scripts/density_map.py
	$(call density_map,$<,$@,$(TOP_PICTURE_LEFS),$(TOP_UNITS_TINT),--bin 10 --crop)

# Global routing's congested gcell edges and the detailed router's
# violations of the top
TOP_REPORTS := $(TOP_DIR)/reports/ihp-sg13g2/filbert_iex/base
runs/filbert_iex_congestion.png: $(TOP_RESULTS)/5_2_route.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py $(TOP_REPORTS)/congestion.rpt $@ --drc $(TOP_REPORTS)/5_route_drc.rpt \
	    --die $(wordlist 3,4,$(shell grep '^export DIE_AREA' flow/filbert_iex/config.mk | cut -d= -f2))

# Continuous integration: both levels from a clean build to GDS, their
# checks and early sign-off, each step timed. The equivalence of the final
# netlists runs after this, on its own (see the test target).
CI_STEPS := lib final-channel abstract-channel check-sram-advance check-sram-advance-cases final-top check-cells check-floorplan \
    check-targets check-targets-cases scan-shift scan-shift-cases xcheck xcheck-cases early

ci-flow:
	rm -rf $(OUT)/lib $(OUT)/stamps $(OUT)/cases $(CHANNEL_DIR) $(TOP_DIR)
	@mkdir -p $(OUT)
	@start=$$(date +%s); for step in $(CI_STEPS); do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory -j1 $$step || { echo "ci-flow: $$step failed"; exit 1; }; \
	    echo "ci-flow: $$step took $$(( $$(date +%s) - begin )) s"; \
	done; echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"

clean:
	rm -rf $(OUT)/lib $(OUT)/stamps $(OUT)/cases $(CHANNEL_DIR) $(TOP_DIR)

# Project checks: four-state reset check, scan shift, flat timing and the
# targets that sign-off does not measure
include checks/checks.mk
include checks/targets.mk

# Sign-off runs and the test command
include signoff/signoff.mk
