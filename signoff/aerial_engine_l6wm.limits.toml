# Aerial-image engine top, the low-power build with its SRAMs as three 256x256 macros: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 12,000 cells of the top's own logic
cells = 24000

[limits]
size_ratio = 1.0
# Static drop budget: 2.2% here and 0.8% in each lane tile, 3% in all
ir_drop_pct = 2.2

[routing]
top_layer = "M7"

# SRAM power for the drop analysis: twice a 256x128's 6 mW for each 256x256
[power.macro_mw]
fakeram7_256x256 = 12.0

# Core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# APB clock, 100 MHz, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Input stream from the adjacent rasterizer
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# Output stream to the comparator
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.445]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained throughput: one source point every 256 cycles
[[goal]]
figure = "bench_cycles_per_source_point"
max = 256.0

# One pixel per lane per pass: six lanes in each of the eight tiles
[[goal]]
figure = "bench_pixels_per_pass"
min = 48.0

# Power at TT on the workload, the eight tiles and SRAMs included, the low-power build's budget
[[goal]]
figure = "power_mw"
max = 147.0

# The six-lane top's outline, 143,766 um2, kept
[[goal]]
figure = "die_area_um2"
max = 143800.0
