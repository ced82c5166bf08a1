include = "signoff/filbert_iex.limits.toml"
design = "designs/filbert_iex.json"

# A run on another build folder gives -D build=build/NAME
[vars]
build = "build"

[files]
synth = "$build/filbert_iex/synth/synth.v"
def = "$build/filbert_iex/final.def"
gds = "$build/filbert_iex/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "iex_channel"
lef = "$build/iex_channel/views/iex_channel.lef"
gds = "$build/iex_channel/final.gds"
lib = { slow = "$build/iex_channel/views/iex_channel_slow.lib", typical = "$build/iex_channel/views/iex_channel_typ.lib", fast = "$build/iex_channel/views/iex_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/filbert_iex.sdc"]
vars = { IEX_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/filbert_iex.sdc"]
vars = { IEX_MODE = "shift" }

# Port budgets in shift
# The specification's budgets hold in func. A shift keeps the same port
# delays against its 40 ns clock.
[[timing.port]]
name = "pix*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "cmap_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "inten_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan ports
# Chains 0 to 9 shift on clk and take the west edge's pixel budget, chains
# 10 and 11 shift on ring_clk and take the ring's.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.2]
load_ff = 20.0

[[timing.port]]
name = "scan_in[10]"
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in[11]"
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out[10]"
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out[11]"
output_ns = [0.0, 16.0]

# Clocks, resets and test controls
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# Crossings
# Both resets assert asynchronously and release through iex_reset_sync. In
# test_mode the synchronizers pass the pin straight through, and the tester
# holds both resets high through a shift.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "two-stage reset synchronizers at the top, u_core_reset_sync and u_ring_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets high through a shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_handshake.source_request", "u_ring_node.u_handshake.acknowledge",
        "u_ring_node.core_up", "u_ring_node.copy_fresh"]
reason = "request and acknowledge of the register handshake, and the core's reset and copy status, each through iex_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.transfer_copy", "u_ring_node.transfer_read", "u_ring_node.transfer_command",
        "u_ring_node.command_table", "u_ring_node.command_set", "u_ring_node.command_clear",
        "u_ring_node.command_load", "u_ring_node.read_select", "u_ring_node.min_m0_register",
        "u_ring_node.kalman_enable_register", "u_ring_node.fid_count_register",
        "u_ring_node.g_word[*].value", "u_ring_node.ref0_register",
        "u_ring_node.stage_data", "u_ring_node.stage_address"]
reason = "ring registers, commands and the staged table write, held while the synchronized request is high; the core takes them only while target_request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_hold"]
reason = "status sample held by the core until its acknowledge is synchronized; the ring side loads it on source_done"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_channel*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out and the partitions' scan_in low"

[[allow]]
what = "unread_input"
names = ["cmap_tdata[47]"]
reason = "bit 47 of map slot 0 is reserved and ignored (doc/interface.rst, Cluster map); the map FIFO keeps cmap_tlast in its place"

# Die area fixed at RTL freeze (doc/plan.rst, Floorplan)
[[goal]]
figure = "die_area_um2"
max = 8656996
