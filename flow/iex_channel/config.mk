# iex_channel, the hardened channel partition

export DESIGN_NAME = iex_channel
export DESIGN_NICKNAME = iex_channel
export PLATFORM = ihp-sg13g2

# IEX_ROOT and IEX_BUILD come from the project Makefile
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

export SDC_FILE = $(IEX_ROOT)/constraints/iex_channel.sdc
export IEX_SDC_FILE = $(SDC_FILE)
export IEX_MODE = flow

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Approved cells only
export DONT_USE_CELLS = $(file < $(IEX_BUILD)/lib/dont_use.txt)

# Floorplan
# The outline follows from the starting utilization, and the height to width
# ratio is the one at which the die of the top comes out 1.2:1.
export PRE_FLOORPLAN_TCL = $(IEX_ROOT)/flow/scripts/channel_outline.tcl
# Outline fixed at RTL freeze (commit caa0cf1) from 62% starting
# utilization, each flop at its scan twin's area
export DIE_AREA = 0 0 1569.60 1081.08
export CORE_AREA = 0.96 3.78 1568.64 1077.30
export IEX_UTILIZATION = 62
export IEX_ASPECT = 0.685
export IEX_BANK_CHANNEL_MIN = 40
export MAKE_TRACKS = $(IEX_ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(IEX_ROOT)/flow/scripts/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(IEX_ROOT)/flow/scripts/channel_macros.tcl
export POST_MACRO_PLACE_TCL = $(IEX_ROOT)/flow/scripts/open_channels.tcl
export IEX_CHANNEL_DENSITY = 30
export TAPCELL_TCL = $(IEX_ROOT)/flow/scripts/rows.tcl
# A narrow halo keeps the bank pin channels open for the capture registers.
export MACRO_PLACE_HALO = 4.8 3.78
export PDN_TCL = $(IEX_ROOT)/flow/scripts/channel_pdn.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(IEX_ROOT)/flow/scripts/scan_swap.tcl

# Placement
# Scan chains are stitched once the cells have places, before the pins do.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(IEX_ROOT)/flow/scripts/scan_stitch.tcl
export IEX_SCAN_CHAINS = clk 0-5 ring_clk 6
export IEX_SCAN_MAX_LENGTH = 600
export IEX_SCAN_REPORT = $(IEX_BUILD)/iex_channel/scan_chains.txt
export PRE_IO_PLACEMENT_TCL = $(IEX_ROOT)/flow/scripts/channel_pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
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
# Without a cell list the tree builder may keep to the buffer families alone
# (CTS-0934), which made the tree 30% later (1.77 to 1.87 ns at the tree
# step against 1.34 to 1.44) and spread the registers of each bank by up to
# 0.55 ns, so the list names the inverters too.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3 -sink_clustering_max_diameter 60 \
    -buf_list "sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8"
export SKIP_CTS_REPAIR_TIMING = 1
# Every bank is clocked ahead of the registers that talk to it, which meets
# its input hold by skew and gives the read path the time back. The window
# is 0.85 to 1.2 ns at the slow corner and at least 0.37 ns at the fast one.
# The taps are set on estimated wires. Once routed, the registers that talk
# to a bank came 0.13 to 0.2 ns later on their leaves and the taps, routed
# on the upper metals, 0.04 to 0.14 ns earlier, which added 0.2 to 0.3 ns to
# the advance at the slow corner and 0.1 ns at the fast one. The taps aim
# that much lower.
export IEX_TAP_CLOCK = clk
export IEX_MACRO_ADVANCE = RM_IHPSG13_* 0.65 0.9 0.3
# Chains of two and more buffers, spread across the banks, were moved far
# by legalization and came out slower than the tree wherever they started.
export IEX_TAP_STAGES = 1
# Banks 0 and 1 lie up to 1.6 mm from the clock port, and a one-buffer tap
# on the first tree net reached them 0.2 ns too late, so a far bank pin gets
# a buf_8 for every 800 um from the port.
export IEX_TAP_REACH = RM_IHPSG13_* 800
export IEX_HOLD_CLOCK_TREE = 1
export PRE_CTS_TCL = $(IEX_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(IEX_ROOT)/flow/scripts/post_cts.tcl
# The banks meet input hold by their clock advance, so the margin that their
# pins needed without it is no longer spent on every path.
export HOLD_SLACK_MARGIN = 0.05

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(IEX_ROOT)/flow/scripts/global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
