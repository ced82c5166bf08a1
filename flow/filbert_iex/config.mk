# filbert_iex, the top level with four partitions

export DESIGN_NAME = filbert_iex
export DESIGN_NICKNAME = filbert_iex
export PLATFORM = ihp-sg13g2

# IEX_ROOT and IEX_BUILD come from the project Makefile
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FIFO = RM_IHPSG13_2P_256x32_c2_bm_bist
TABLE = RM_IHPSG13_1P_256x32_c2_bm_bist
PARTITION_VIEWS = $(IEX_BUILD)/iex_channel/views

export SDC_FILE = $(IEX_ROOT)/constraints/filbert_iex.sdc
export IEX_SDC_FILE = $(SDC_FILE)
export IEX_MODE = flow

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(FIFO).lef $(SRAM_DIR)/lef/$(TABLE).lef \
    $(PARTITION_VIEWS)/iex_channel.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(FIFO).gds $(SRAM_DIR)/gds/$(TABLE).gds \
    $(IEX_BUILD)/iex_channel/final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(FIFO)_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/$(TABLE)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/iex_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(FIFO)_fast_1p32V_m55C.lib \
    $(SRAM_DIR)/lib/$(TABLE)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/iex_channel_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(FIFO)_typ_1p20V_25C.lib \
    $(SRAM_DIR)/lib/$(TABLE)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/iex_channel_typ.lib
export CORNERS = slow fast

# Approved cells only
export DONT_USE_CELLS = $(file < $(IEX_BUILD)/lib/dont_use.txt)

# Floorplan
# The die follows from the partitions' outline, the channel between them and
# a spine sized for the top's own starting utilization.
export PRE_FLOORPLAN_TCL = $(IEX_ROOT)/flow/scripts/top_outline.tcl
# Outline fixed at RTL freeze (commit caa0cf1), from the partition's
# outline, 15 um channels and a spine at 62% starting utilization
export DIE_AREA = 0 0 3154.56 2744.28
export CORE_AREA = 0.96 3.78 3153.60 2740.50
export IEX_UTILIZATION = 62
export IEX_CHANNEL_WIDTH = 15
export IEX_FIFO_CHANNEL = 150
# With the banks flush with the partitions, the 10 um between the banks of
# the lower row was the only way on from the channel between the lower
# partitions: 82 nets against 28 tracks there, and global routing stopped.
export IEX_FIFO_GAP = 60
export MAKE_TRACKS = $(IEX_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(IEX_ROOT)/flow/scripts/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACEMENT_TCL = $(IEX_ROOT)/flow/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(IEX_ROOT)/flow/scripts/open_channels.tcl
export IEX_CHANNEL_DENSITY = 30
export TAPCELL_TCL = $(IEX_ROOT)/flow/scripts/rows.tcl
export MACRO_PLACE_HALO = 4.8 3.78
export PDN_TCL = $(IEX_ROOT)/flow/scripts/top_pdn.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(IEX_ROOT)/flow/scripts/scan_swap.tcl

# Placement
# Scan chains are stitched once the cells have places, before the pins do.
# Each top chain joins the top's own segments and the partitions' chains.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(IEX_ROOT)/flow/scripts/scan_stitch.tcl
export IEX_SCAN_CHAINS = clk 0-9 ring_clk 10-11
export IEX_SCAN_MAX_LENGTH = 600
export IEX_SCAN_PARTITIONS = iex_channel $(IEX_BUILD)/iex_channel/scan_chains.txt
export IEX_SCAN_REPORT = $(IEX_BUILD)/filbert_iex/scan_chains.txt
export PRE_IO_PLACEMENT_TCL = $(IEX_ROOT)/flow/scripts/top_pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PLACE_DENSITY = 0.62
export POST_RESIZE_TCL = $(IEX_ROOT)/flow/scripts/place_repair.tcl
# Extraction of the routed partition read up to 20% more load on the long
# wires from the bank captures than the estimates did (319 fF against the
# 300 fF limit), so every repair keeps that much below the limits.
export CAP_MARGIN = 20
export SLEW_MARGIN = 10

# Clock tree
# Liberty's fanout limit of 8 binds the clock nets too. Without a bound the
# tree builder spends skew on late paths (957 ps in the partition), and
# 0.3 ns is what sign-off allows at the port registers.
# A leaf that spans a bank has to route round it: one leaf of three row
# registers in two bank channels came out at 277 fF and a 329 ps slew, so
# leaves stay within 60 um.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -sink_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING = 1
# The memories are clocked ahead of their registers as in the partition.
# Each partition's clock pin is tapped ahead of the top's registers by the
# partition's own insertion delay, so that its port registers and the top's
# share one edge (IEX_PARTITION_ADVANCE: least and most at the slow corner,
# least at the fast one, from the routed partition's port registers).
export IEX_TAP_CLOCK = clk
# The routed partition's port registers see clk 1.96 ns after its pin at the
# slow corner and 0.79 ns at the fast one.
IEX_PARTITION_ADVANCE = iex_channel 1.76 2.16 0.65
export IEX_MACRO_ADVANCE = RM_IHPSG13_* 0.9 1.17 0.39 $(IEX_PARTITION_ADVANCE)
export IEX_TAP_STAGES = 1
# A partition's pin, up to 2.7 mm from the port, takes a buf_8 for every
# 1000 um from the port, so that its registers are not clocked behind the
# top's. The clock port lies in the 15 um gap between the two lower
# partitions, which has no rows, so the chain's buffers on that stretch are
# legalized together at the spine's lower edge, where each drives only its
# neighbour. At one buffer every 400 um the chain to u_channel0 had seven
# stages, three of them side by side there and two more at its far end,
# and reached the pin at 1.37 ns against 2.0 ns at the top's registers,
# which left the partition's outputs to the fiducial scheduler 0.09 ns
# short. The memories keep their one-buffer taps: a chain from the port
# clocked a FIFO bank 2.4 ns ahead of its registers.
export IEX_TAP_REACH = iex_channel 1000
export PRE_CTS_TCL = $(IEX_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(IEX_ROOT)/flow/scripts/post_cts.tcl
# Hold buffers are held under 2% of the top's cell area. The partition,
# whose tree is now held through its repair, asks about 0.04 ns more hold
# at its inputs at the fast corner than before, and six in ten of the top's
# hold chains end at a partition input. The repairs after the tree and
# after global routing kept 0.1 ns of hold in hand, and then 0.05 ns: the
# top took 2,607 and 2,408 hold buffers, 2.35% and 2.14% of its cell area.
# They now repair hold to no margin, and the route ECO mends hold again on
# extracted wires at both corners (ECO_HOLD_MARGIN_TOP).
export HOLD_SLACK_MARGIN = 0
# The top's worst paths read 0.4 to 0.6 ns worse once routed and extracted
# than after the repair at global routing: +0.049 to -0.370 ns with taps
# every 400 um, +0.023 to -0.553 ns with taps every 1000 um. The repairs
# after the tree and after global routing therefore aim 0.3 ns above
# setup, and the routed top then read +0.010 ns before the route ECO.
export SETUP_SLACK_MARGIN = 0.3

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(IEX_ROOT)/flow/scripts/top_global_route.tcl
# Hold buffers that the estimated clock wires asked for and the routed ones
# do not are taken out after the global route's repair
# (flow/scripts/top_hold_trim.tcl): where every path through one keeps
# 0.1 ns of hold without it, and 0.3 ns of setup.
export POST_GLOBAL_ROUTE_TCL = $(IEX_ROOT)/flow/scripts/top_hold_trim.tcl
export IEX_HOLD_TRIM_MARGIN = 0.1
export IEX_HOLD_TRIM_SETUP = 0.3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(IEX_ROOT)/flow/scripts/final_report.tcl
