Routed run R2, both levels
==========================

R2 is the layout of commit 7de3828, built with ``make route-lane_tile
gds-lane_tile views-lane_tile route-aerial_engine gds-aerial_engine pictures
feed-points PNR_THREADS=8`` on an empty build folder, with the fixes that the
sign-off of R1 called for (``signoff_r1.rst``):

- the scan enable's net repaired and counted with the enable free of case
  analysis (commit f48248c);
- M8 and M9 straps every 10.8 um at the top in place of 21.6 um, and the feed
  points regenerated from the routed top (commit 7de3828);
- the tiles' scan chains wired in the top's RTL, and the top's flops stitched
  after each row's last tile (commit 5897797).

The tile came out exactly as in R1, stage by stage: the scan enable's net was
within its limits there, and the other changes touch only the top.

Figures at each stage of the top, in ps (setup at SS, hold at SS and FF):

======================  ========  ============  ============  ========  =====
stage                   setup SS  hold SS       hold FF       overflow  DRC
======================  ========  ============  ============  ========  =====
top, clock tree         +8.2      +34.7         +8.5          \-        \-
top, global route       +93.1     +30.9         +8.9          0         \-
top, final              +90.9     +20.3         +2.5          \-        0
======================  ========  ============  ============  ========  =====

The top's worst setup path at the end runs from ``rst_n`` into the core reset
synchroniser, under its 888.8 ps bound. Setup is 31.9 ps better than R1's; the
paths that bound R1 (the reset synchroniser into the APB domain and the held
clear mask) were not traced again to say why. The area is 84,979 um2 with the macros, 70% of the core.

Clock trees, from ``scripts/clock_report.tcl`` on the final layouts (mean
arrival at the clock pins in ps, with derates, spread in parentheses):

==========================  ==============  ==============
group                       SS              FF
==========================  ==============  ==============
tile registers (7,278)      178.3 (19.1)    112.1 (13.3)
top clk registers (2,824)   327.1 (38.0)    215.0 (19.0)
tile registers at the top   350.7 (2.6)     230.6 (6.6)
SRAM clock pins             345.2 (17.0)    223.5 (8.5)
pclk registers (194)        58.9 (2.3)      37.0 (3.2)
==========================  ==============  ==============

The tiles' registers arrive 23.6 ps after the top's mean at SS and 15.6 ps
after it at FF.

Flat timing F2 (``make flat-timing`` on R2) has the engine at +12.8 ps of
setup at SS, and +20.3 and +2.5 ps of hold at SS and FF. The 64 field
accumulator loops have at worst +46.4 ps of setup at SS and +132.5 and
+59.1 ps of hold at SS and FF in every tile instance, and no exception covers
them. The worst flat setup path is a lane multiplier's stage inside ``u_tile1``
(``low_part[8]`` to ``product[23]``), 10.7 ps below the tile's own sign-off
figure for its worst path; the difference was not analysed.

The project's own checks on R2: ``make targets`` has SLVT at 6.4% of the
tile's 32,120 cells, 8.4% of the top's 15,823 and 6.5% of the engine's
272,783, tile utilization 57.7% and channels of 8.0 um between tile columns
and 12.0 um at the spine; ``make four-state`` passes on the RTL and on the
synthesized netlists; the scan shift simulation passes the tile's four chains
(1,818 to 1,820 flops) and the top's nine (7,624 to 7,633 flops through the
tiles, and 194 on ``pclk``).

The sign-off of R2 is in ``signoff_r2.rst``.
