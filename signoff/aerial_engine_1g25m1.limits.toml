# Aerial-image engine top, release 1.5: metal revision 1 of release 1.4, the specification's limits, as for release 1.4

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

# SRAM power for the drop analysis: 6 mW and 4 mW at 1.125 GHz, scaled to 1.25 GHz and rounded up
[power.macro_mw]
fakeram_256x128 = 6.7
fakeram_256x64 = 4.5

# Core clock, 1.25 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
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

# Input stream from the adjacent rasterizer, the same delay as at 1.125 GHz
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# Output stream to the comparator, the same delay as at 1.125 GHz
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
