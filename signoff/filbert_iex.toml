include = "signoff/filbert_iex.limits.toml"
design = "designs/filbert_iex.json"

[files]
synth = "build/filbert_iex/synth/synth.v"
def = "build/filbert_iex/final.def"
gds = "build/filbert_iex/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "iex_channel"
lef = "build/iex_channel/views/iex_channel.lef"
gds = "build/iex_channel/final.gds"
lib = { slow = "build/iex_channel/views/iex_channel_slow.lib", typical = "build/iex_channel/views/iex_channel_typ.lib", fast = "build/iex_channel/views/iex_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/filbert_iex.sdc"]
vars = { IEX_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/filbert_iex.sdc"]
vars = { IEX_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"
