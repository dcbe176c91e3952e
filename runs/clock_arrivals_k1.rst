Runs K1 to K5: the low-power top's mean clock arrivals against release 1.2's
============================================================================

Release 1.6 is a drop-in for release 1.2, so the chip keeps 1.2's clock
balance: the mean arrival at the top's own registers must stay within 5 ps of
1.2's at SS and at FF, for ``clk`` and for ``pclk``. Release 1.2's figures
are those of its rebuilt top (``build/l6eco/aerial_engine/reports/``, whose
layout equals ``runs/release_1.2_layouts.txt``): ``clk`` 354.5 ps (SS) and
237.5 ps (FF), ``pclk`` 88.1 ps and 56.4 ps. The tile of every run here is
release 1.6's (run L1), whose own insertion delay is 194.8 ps at SS against
1.2's 183.0 ps, since its magnitude, result and snapshot registers now sit
behind clock gates.

Each run is ``make VARIANT=l6lp route-aerial_engine`` at 8 threads, read
with the clock report of the routed top (``scripts/clock_report.tcl``,
extracted wires). K5's settings are those of commit 42d95ec, and W1 rebuilt
its top from that commit with the same arrivals; K1 to K4 ran on earlier,
uncommitted states of the same files. Offsets in ps against release 1.2:

=====  ==============================================  ==========  ==========  ==========  ==========
run    top's tree                                      clk SS      clk FF      pclk SS     pclk FF
=====  ==============================================  ==========  ==========  ==========  ==========
K1     tree builder's own roots                        -2.9        -1.0        -6.4        -5.9
K2     ``pclk`` root BUFx8                             -4.7        -2.3        -1.4        -3.7
K3     both roots BUFx8                                +1.5        +0.9        -1.7        -3.8
K4     K3 with the pins on 1.2's boxes to the unit     +7.0        +4.5        -19.6       -15.3
K5     ``clk`` root BUFx12f, a level below ``pclk``'s  +1.3        +1.3        -3.0        -2.0
=====  ==============================================  ==========  ==========  ==========  ==========

K1 missed ``pclk`` at both corners. The root buffer's size was chosen from a
table of every buffer in the root's place on the clock-tree stage's database
(placement estimates, one corner a session), which moves the mean by -1.6 to
+57 ps at SS and -1.5 to +21 ps at FF. K3 met all four, but the drop-in
target on the pins then found 154 of 366 top pins one database unit off 1.2's
boxes: the floorplan placed each pin from its centre and size, which rounds a
box of odd length. The floorplan now puts each pin back on 1.2's box where
the die is 1.2's (``PIN_EXACT``).

That changed the placement near the APB pins, and in K4 the tree builder
built ``pclk`` with two levels where 1.2's tree has three, 19.6 ps early at
SS. No root size gives the missing 15 ps at FF without overshooting at SS,
since a cell adds about twice as much at SS as at FF. A buffer below the
root, driving the leaves from 20 um west of it, adds wire as 1.2's middle
level does, and the table on K4's database gave +19.8 ps (SS) and +16.9 ps
(FF) for a BUFx12f there. K5 takes that level and a BUFx12f root for
``clk``, and meets all four within 3.0 ps. The flow's settings are in
``flow/low_power.mk`` (``LOW_POWER_CLOCK_ROOTS``, ``LOW_POWER_CLOCK_LEVELS``)
and the steps in ``flow/clock_tree.tcl``.

Stage estimates and routed figures differ by a few picoseconds from run to
run (the ``pclk`` level was predicted at +0.2 ps and +1.6 ps and came out at
-3.0 ps and -2.0 ps), so any later change of the top's netlist or floorplan
must be read again at the routed stage.

K5's top, with the tile of L1, gave in the flat timing of the engine (all 96
loops included) a worst setup slack of +14.2 ps, inside the tile as in L1
alone, and hold slack of +22.2 ps (SS) and +4.1 ps (FF), the latter on the
input port ``s_axis_tdata[117]`` into the stream input's skid register.
