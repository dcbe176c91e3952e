# Lane tile, release 1.6: the low-power build of release 1.2's tile, built by make VARIANT=l6lp into build/l6lp

include = "signoff/lane_tile_l6lp.limits.toml"
design = "designs/lane_tile_l6lp.json"
patience = 2

[files]
synth = "build/l6lp/lane_tile/1_synth.v"
def = "build/l6lp/lane_tile/final.def"
gds = "build/l6lp/lane_tile/final.gds"

# Release 1.2's routed tile, as make VARIANT=l6 builds it
[frozen]
start = "build/l6/lane_tile/final.def"
keep = ["outline", "pins", "pin_order"]
reason = "the low-power tile is a drop-in for release 1.2's, so that the top keeps release 1.2's floorplan and spine wiring"

[[mode]]
name = "func"
sdc = ["constraints/lane_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# Every other port of the tile takes the same 65% share of the period outside
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

# Scan shift budgets, half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
