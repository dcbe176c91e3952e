# Engine top

include = "signoff/aerial_engine.limits.toml"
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
lef = "build/lane_tile/abstract/lane_tile.lef"
gds = "build/lane_tile/final.gds"
lib = { slow = "build/lane_tile/abstract/lane_tile_slow.lib", fast = "build/lane_tile/abstract/lane_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"
