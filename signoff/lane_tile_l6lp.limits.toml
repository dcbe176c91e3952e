# Lane tile, low-power build of the six-lane derivative: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 24,000 cells
cells = 48000

[limits]
size_ratio = 1.0
# Static drop budget: 0.8% here and 2.2% at the engine top, 3% in all
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Kernel tap from the spine, 65% of the period outside the tile
[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.578]

# Tap accept to the spine, 65% of the period outside the tile
[[timing.port]]
name = "tap_accept"
modes = ["func"]
output_ns = [0.0, 0.578]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Power at TT on the workload, 10% below the six-lane tile's 10.24 mW
[[goal]]
figure = "power_mw"
max = 9.2

# The six-lane tile's outline, 10,820 um2
[[goal]]
figure = "die_area_um2"
max = 10830.0
