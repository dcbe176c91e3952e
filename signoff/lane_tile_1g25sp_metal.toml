# Lane tile, the metal-only trial on release 1.4's routed tile: a register cloned into a spare flip-flop that drives
# part of its load through a spare buffer, built by make VARIANT=1g25sp metal-lane_tile into build/1g25sp_metal

include = "signoff/lane_tile_1g25sp_metal.limits.toml"
design = "designs/lane_tile_1g25sp.json"
patience = 2

[files]
synth = "build/1g25sp/lane_tile/1_synth.v"
def = "build/1g25sp_metal/lane_tile/final.def"
gds = "build/1g25sp_metal/lane_tile/final.gds"

# Release 1.4's routed tile: the change is wired in metal and via layers alone
[frozen]
start = "build/1g25sp/lane_tile/final.def"
keep = ["base_layers"]
reason = "a change after tape-out may touch only the metal and via masks, so every cell and the fill stay as release 1.4 placed them"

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

# The spare flip-flop that the trial wires as a copy of a register
[[retimed]]
registers = ["g_spare[4].u_spare.u_flop_0"]
reason = "the RTL's spare flip-flop of group 4 feeds nothing, and the trial wires it in metal as a copy of magnitude.step[5] that drives part of that register's load, so the two share no next state by name"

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
