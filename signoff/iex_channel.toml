include = "signoff/iex_channel.limits.toml"
design = "designs/iex_channel.json"

# A run on another build folder gives -D build=build/NAME
[vars]
build = "build"

[files]
synth = "$build/iex_channel/synth/synth.v"
def = "$build/iex_channel/final.def"
gds = "$build/iex_channel/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's memories, needed only because the bench runs the channel where it
# stands in the whole design
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/iex_channel.sdc"]
vars = { IEX_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/iex_channel.sdc"]
vars = { IEX_MODE = "shift" }

# Port budgets
# Every core port meets a register on each side of the boundary, so the
# partition keeps 1.25 ns of the 6.45 ns cycle and the top 5.0 ns. The ring
# goes from node to node with no top register between, and each node keeps
# 16 ns of the 40 ns period. The drivers and loads are those that the top's
# own ports are given.
[[timing.port]]
name = "*"
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "ring_in_*"
input_ns = [0.1, 24.0]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.1, 24.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 24.0]

[[timing.port]]
name = "scan_in[6]"
input_ns = [0.1, 24.0]

[[timing.port]]
name = "scan_out[6]"
output_ns = [0.0, 24.0]

# Crossings
# The resets arrive from the top's two-stage synchronizers, released in step
# with their clocks, and each is registered once more at the partition's pin.
# Their assertion is asynchronous. In test_mode the pin register is bypassed,
# and the tester holds both resets high through a shift.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
reason = "released by the top's synchronizers and registered at the pin; asserted asynchronously; bypassed in test_mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_handshake.source_request", "u_ring_node.u_handshake.acknowledge",
        "u_ring_node.core_up", "u_ring_node.copy_fresh"]
reason = "request and acknowledge of the register handshake, and the core's reset and copy status, each through iex_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.start_line_register", "u_ring_node.background_register",
        "u_ring_node.transfer_copy", "u_ring_node.transfer_read", "u_ring_node.read_select"]
reason = "ring registers held while the synchronized request is high; the core loads them behind clock gates enabled by target_request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_hold"]
reason = "status sample held by the core until its acknowledge is synchronized; the ring side loads it on source_done"

[[crossing]]
scheme = "static"
from = ["channel_id"]
reason = "the top ties channel_id to a constant for each copy"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"

# Die area fixed at RTL freeze (doc/plan.rst, Floorplan)
[[goal]]
figure = "die_area_um2"
max = 1696864
