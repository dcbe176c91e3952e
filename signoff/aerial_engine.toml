# Engine top

include = ["signoff/aerial_engine.limits.toml", "signoff/aerial_engine.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/aerial_engine/1_synth.v"
def = "build/aerial_engine/final.def"
gds = "build/aerial_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aerial_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aerial_engine/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lane_tile"
lef = "build/lane_tile/lane_tile.lef"
gds = "build/lane_tile/final.gds"
lib = { slow = "build/lane_tile/lane_tile_ss.lib", typical = "build/lane_tile/lane_tile_tt.lib", fast = "build/lane_tile/lane_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# Stream handshakes against the neighbours' own budgets
[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.445]

# Scan pins in mission mode, held like the streams
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]
optional = true

# Scan shift budgets, half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
