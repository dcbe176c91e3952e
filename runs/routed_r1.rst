Routed runs R0 and R1, both levels
==================================

R0 was the first routed tile and top (commit 3002c01 with the stage scripts
of that commit). The tile routed clean with 18.3 ps of setup slack at SS and
5.9 ps of hold at FF, but its final utilization was 60.8%, outside the 58%
target with its two-point tolerance. The outline had allowed 3% over the
synthesized area for taps and placement repairs, and the clock tree (394
buffers) and hold repair (1,286 buffers) added another 5%.

R1 (commit 7a00698) sizes the tile's outline with 8% over the synthesized
area. The tile then places at 55.6% and ends at 57.7%, on a core of 76.8 by
115.0 um. Both levels were rebuilt from synthesis to GDS with
``make route-lane_tile gds-lane_tile views-lane_tile route-aerial_engine
gds-aerial_engine pictures`` in about three and a half minutes on 8 threads.

Figures at each stage of R1, in ps (setup at SS, hold at SS and FF):

======================  ========  ============  ============  ========  =====
stage                   setup SS  hold SS       hold FF       overflow  DRC
======================  ========  ============  ============  ========  =====
tile, clock tree        +28.5     +23.9         +7.4          \-        \-
tile, global route      +17.3     +24.0         +7.6          0         \-
tile, final             +18.0     +24.0         +6.9          \-        0
top, clock tree         +9.6      +26.2         +8.6          \-        \-
top, global route       +53.0     +37.6         +7.8          0         \-
top, final              +59.0     +24.8         +4.5          \-        0
======================  ========  ============  ============  ========  =====

The tile's worst path at the end is a lane multiplier's first stage from its
tap copy::

    Startpoint: gen_lane[2].lane_pipeline.copy_im[4]$_DFF_P_
    Endpoint: gen_lane[2].lane_pipeline.multiplier_im.low_part[15]$_DFF_P_
    worst slack max 18.01

The top's worst setup paths are the reset synchroniser into the APB domain
and the held clear mask of the ERROR register, both under their crossing
bounds.

Clock trees, from ``scripts/clock_report.tcl`` on the final layouts (mean
arrival at the clock pins, in ps, with derates):

==========================  ==============  ==============
group                       SS              FF
==========================  ==============  ==============
tile registers (7,278)      178.3 (19.1)    112.1 (13.3)
top clk registers (2,824)   309.4 (27.8)    205.0 (18.1)
tile registers at the top   344.5           226.6
SRAM clock pins             322.0           212.1
pclk registers (194)        55.3            34.8
==========================  ==============  ==============

(spread in parentheses). The tiles' registers arrive 35 ps after the top's
mean at SS and 22 ps after it at FF. Flat timing (F1, ``make flat-timing``,
each level's extracted parasitics, the tile's read once for each instance)
has the engine at +12.8 ps of setup at SS and +24.0 and +4.5 ps of hold at SS
and FF. The 64 field accumulator loops have at worst +46.4 ps of setup at SS
and +59.1 ps of hold at FF in every tile instance, and no exception covers
them.

The project's own target checks on R1: SLVT 6.4% of the tile's cells, 8.4% of
the top's and 6.5% of the engine's 272,536 cells; tile utilization 57.7%;
channels 8.0 um between tile columns and a 12.0 um spine; the four-state
simulation of the RTL and of the synthesized netlists with every control
output known after reset; the scan shift simulation through the tile's four
chains and the top's nine.

Not run on R1: a second draw of the DRC windows. The sign-off results are in
``signoff_r1.rst``.
