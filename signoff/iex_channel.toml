include = "signoff/iex_channel.limits.toml"
design = "designs/iex_channel.json"

[files]
synth = "build/iex_channel/synth/synth.v"
def = "build/iex_channel/final.def"
gds = "build/iex_channel/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/iex_channel.sdc"]
vars = { IEX_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/iex_channel.sdc"]
vars = { IEX_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"
