Trial synthesis and the choice of LANES
=======================================

Run T1 synthesized the tile at LANES = 4, 5 and 6 with the project's synthesis
script (``make count``, slow corner, all three flavours, registers kept), and
the top's own logic with the tiles as black boxes. The RTL was the first
complete version, before any timing fix.

==============  =====  ======  =====  =====  ====  =====  ====  ========
design          LANES  cells   flops  gates  RVT   LVT    SLVT  area um2
==============  =====  ======  =====  =====  ====  =====  ====  ========
``lane_tile``   4      28,753  7,168  36     88%   7.0%   4.8%  4158
``lane_tile``   5      30,924  7,754  37     86%   8.2%   5.9%  4497
``lane_tile``   6      34,140  8,339  38     84%   9.5%   6.1%  4931
top own logic   6      10,643  3,010  0      99%   0.8%   0.6%  1554
==============  =====  ======  =====  =====  ====  =====  ====  ========

The sizing rule takes the width whose tile count comes nearest the planned
24,000 cells, which is LANES = 4 (28,753, 20% over the plan). Every width is
below the 48,000-cell ceiling. The top's own logic, 10,643 cells at LANES = 6
and 10,656 at LANES = 4, is below its planned 12,000.

A pass therefore gives 32 pixels, against the 48 of the requirements, and the
engine has 64 field accumulator loops, not 96. The cadence of 256 cycles per
source point is unchanged.

The window costs more than the plan assumed. Each of its 4,864 flip-flops at
LANES = 4 has a beat-select multiplexer in front of it, about one cell per
flop. Writing whole rows by shifting beats in would save most of them, but was
not done, because the plan fixes the window's form and the count decides the
width as the design stands.

After the magnitude fix of run P2 the tile at LANES = 4 has 29,220 cells
(7,278 flops).
