# Lane tile, six-lane derivative: built by make VARIANT=l6 into build/l6

include = "signoff/lane_tile_l6.limits.toml"
design = "designs/lane_tile_l6.json"
patience = 2

[files]
synth = "build/l6/lane_tile/1_synth.v"
def = "build/l6/lane_tile/final.def"
gds = "build/l6/lane_tile/final.gds"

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
