Placement P1, both levels at LANES = 4
======================================

The first placement of both levels at LANES = 4, from ``make layout`` on
commit 281ae73. The tile's outline came out at 74.5 by 111.8 um of core from
its synthesized area at 58% and 1.5:1. The top, on the placed tile's views,
is a 2:1 die with the SRAMs at the west end.

=================  ================  ================  ==============
level              global placement  detail placement  placed area
=================  ================  ================  ==============
``lane_tile``      -12.4 / -42.2     -12.5 / -31.3     4831 um2, 58%
``aerial_engine``  -77.6 / -116.4    +20.0 / 0         80488 um2, 70%
=================  ================  ================  ==============

(worst slack / total negative slack, ps, at SS)

The tile's worst path ran inside the magnitude unit, from the squarer's digit
products to the registered square, 23 cells deep::

    Startpoint: magnitude.square_terms_im[26]$_DFF_P_
    Endpoint: magnitude.square_im[52]$_DFF_P_
       ...  834.0   data arrival time
            821.4   data required time
            -12.5   slack (VIOLATED)

The ten shifted digit products of each square were summed and carried in one
cycle. The magnitude unit serves four lanes every 256 cycles, so a stage more
costs nothing but a cycle of latency. The fix registers the sum in two halves
of five terms and lets the next stage add four operands (run P2).

The top's worst path at global placement was the held clear mask of the ERROR
register, from the APB registers in the north-west to the flags, bounded to
one core period by its crossing constraint. Repair at detailed placement
buffered it, and the top ended with 20 ps to spare. No change followed.

Not run: clock tree, routing and every sign-off check other than the early
constraint checks.
