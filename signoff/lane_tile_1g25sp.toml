# Lane tile, release 1.4: the speed grade with spare cells and the revision register, built by make VARIANT=1g25sp into build/1g25sp

include = "signoff/lane_tile_1g25sp.limits.toml"
design = "designs/lane_tile_1g25sp.json"
patience = 2

[files]
synth = "build/1g25sp/lane_tile/1_synth.v"
def = "build/1g25sp/lane_tile/final.def"
gds = "build/1g25sp/lane_tile/final.gds"

# Release 1.3's routed tile, as make VARIANT=1g25 builds it: the pins keep their order along the spine edge
[frozen]
start = "build/1g25/lane_tile/final.def"
keep = ["pin_order"]
reason = "release 1.4's tile keeps release 1.3's pin order, so that the top's spine wiring keeps its order"

[[mode]]
name = "func"
sdc = ["constraints/1g25/lane_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g25/lane_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# Every other port of the tile takes the same 65% share of the period outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# Scan shift budgets, half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
