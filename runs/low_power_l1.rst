Run L1: the tile's clock gates
==============================

The change is ``eco/low_power/low_power_rtl.patch``, applied after the
full-scale patch on the copy of the sources (``make VARIANT=l6lp``). L1 ran
on the working tree that commit 42d95ec holds, before the top's clock
settings of K5, which do not touch the tile. Each
gate is an ``ICGx1`` through ``clock_gate`` with its test enable on
``scan_en``, and each names a line of run B1:

==========================  ==================================  =================================  ==========
gate (each tile)            enable                              B1's line                          expected
==========================  ==================================  =================================  ==========
six magnitude stages        ``~reset_n | (|step[s+5:s-1])``     magnitude unit, 1.63 mW, 2.3%      about 1.1
                                                                loaded, clocked in every cycle
six intensity registers     ``accumulate[lane]``                intensity, 0.35 mW, 0.33% loaded   about 0.25
result buffer and byte out  ``copy | send_start | send_next``   result registers, 0.41 mW, 0.5%    about 0.27
six snapshot pairs          ``snapshot_load``                   snapshots, 0.09 mW a lane on a     about 0.4
                                                                lane clock open in 84.6%
==========================  ==================================  =================================  ==========

The gates leave every register with the values of release 1.2 in every
cycle. A magnitude stage takes lane data while the lane step that feeds it is
set, and zeros in the cycle after it, when its input is zero and it already
holds zero; the gates stay open in reset, which clears the stages as the free
clock did. The snapshots keep their own enable on a clock of their own, so
their load at the end of a source point never depends on the lane's next
term, and no enable comes from an accumulator's sum. The field accumulators,
the shifter and the lanes' datapath are left alone: they load in 84% of
cycles. The SRAMs stay on the free-running clock.

The expected saving was about 2 mW of register power, more than the 1.04 mW
that the tile's goal needs, and part of the 1.98 mW clock tree. The layout
flow reaches a routed tile in 80 s here, so the change was judged on the
routed tile, not at placement: with release 1.2's outline
(``OUTLINE_DEF``), 57 clock gates in place of 38, and the sign-off power
check alone (``build/l6lp/power_signoff/lane_tile``).

Before and after
----------------

====================================  =========  =========  ========
tile, by class                        1.2 (B1)   1.6 (L1)   change
====================================  =========  =========  ========
clock tree buffers                    1.979      1.262      -0.716
clock gates                           0.027      0.034      +0.008
registers, internal (with clock pin)  4.632      2.724      -1.909
registers, output switching           0.515      0.507      -0.008
combinational logic                   2.584      2.569      -0.015
repair and hold buffers               0.454      0.443      -0.011
leakage                               0.053      0.058      +0.005
total (sign-off ``power_mw``)         10.244     7.597      -2.647
====================================  =========  =========  ========

====================================  =========  =========  ========
tile, by unit                         1.2 (B1)   1.6 (L1)   change
====================================  =========  =========  ========
magnitude unit                        1.634      0.182      -1.452
window                                1.137      1.183      +0.046
six lanes                             6.354      5.785      -0.569
  of them, the snapshots              0.543      0.043      -0.500
result registers                      0.407      0.054      -0.353
intensity accumulators                0.354      0.007      -0.347
tap pipeline                          0.357      0.382      +0.025
====================================  =========  =========  ========

The tile draws 7.597 mW, 25.8% below release 1.2's 10.244 mW and under the
goal of 9.2 mW. Over the streaming part alone it draws 8.579 mW against
11.349 mW (-24.4%), on the impulse run 2.721 mW against 5.182 mW and on the
saturation run 4.194 mW against 6.663 mW (``make VARIANT=l6lp
power-windows``). Every change was kept, and no second trial was needed.

Timing and closure
------------------

The routed tile has +14.2 ps of setup and +6.1 ps of hold (FF) at the flow's
last stage, against +20.3 ps and +7.5 ps for release 1.2's, and the
insertion delay to its 8,449 registers grew from 183.0 to 194.8 ps at SS, the
gated registers now behind a clock gate. Its first sign-off run, not
recorded, passed 28 checks with +21.2 ps of setup and +5.3 ps of hold, and
failed only ``record``, which had no row yet. The worst setup path now lies
inside the magnitude unit, from a square term (stage 2) into the square sums
(stage 3), where both ends sit behind their stages' gates. Release 1.2's
worst was the tap's path into a lane's multiplier. The worst hold path runs
from the shifter into a window row at FF.
