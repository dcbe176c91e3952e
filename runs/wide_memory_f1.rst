Runs F1, D1 and C0 to C9: release 1.7's floorplan, drop and clock trials
=======================================================================

Release 1.7's top holds three ``fakeram7_256x256`` (33.25 by 84 um, 523
signal pins on M4 along one edge at a pitch of 0.144 um) where release 1.6
has eight 256x128 and 256x64 SRAMs in four columns. Every run here is
``make VARIANT=l6wm route-aerial_engine`` at 8 threads over release 1.6's
tile, whose DEF and GDS equal ``runs/release_1.6_layouts.txt``, on the tree of
commit 634f900 (F1, C0 to C5), of commit 4318e0a (C8), or on uncommitted
states of ``flow/wide_memory.mk`` and ``flow/clock_tree.tcl`` named below. The clock figures are those of the
routed top's clock report (``scripts/clock_report.tcl``, extracted wires).

Floorplan (F1)
--------------

The SRAM end keeps release 1.6's width of four 16.72 um columns with 12 um
channels (114.88 um), so the tiles, the spine and the east end keep 1.6's
places. The two kernel SRAMs stand north of the spine at x = 1.08 and
58.52 um and the mask SRAM south of it under the second, each mirrored so
that its pins face east, and the width left goes to the two pin-side
channels, 24.19 um each (``flow/floorplan.tcl``). The mask SRAM sits under
the east kernel SRAM, next to the window feeder, and leaves the south-west
corner to the placer. Each SRAM's read register stays in its wrapper, and
the placer puts it in the channel beside the pins.

The layout was judged at placement, clock tree and global route before any
detailed route, against release 1.6's top (W1's layout, the flow's own
figures, SS setup / FF hold in ps):

==================  =================  =================
stage               release 1.6        release 1.7 (C4)
==================  =================  =================
global placement    -119.2             -71.4
detailed placement  +48.5              -5.3
clock tree          +15.6 / +9.0       +57.2 / +6.1
global route        +23.5 / +11.1      +86.6 / +7.1
routed (flow)       +35.5 / +10.1      +90.7 / +7.7
==================  =================  =================

Global route ended with no overflow on any layer. Its first routes were
short by 1,558 tracks on 1,371 gcell edges, against 12,413 tracks on 4,096
edges for release 1.6's top, and the tightest gcell, at (65.0, 142.5) um over
the east kernel SRAM beside the spine, is at 89% of what detailed routing can
fill (1.6: 81%, at a tile's corner). The 523 wires of each SRAM leave on M4
into its channel and climb there, with no gcell in a channel over 89%. The
congestion map and the SRAM end of the routed top are in
``runs/pictures/l6wm/``, drawn from C8's layout. Detailed routing ended
with no violation. On C8's layout the first routes were short by 12,694
tracks on 4,438 edges, more than C4's, which the wider ``clk`` nets alone do
not explain; the global router again ended with no overflow, and its
tightest area, at (59.3, 187.0) um over the east kernel SRAM, is at 86%.

Drop on the clock-tree database (D1)
------------------------------------

Run D1 is ``make VARIANT=l6wm cts-drop`` on C8's layout (commit 7d7d57d,
``flow/cts_drop.tcl``). It prices the top's cells with the timer at TT, data
nets toggling 0.1 times a clock cycle and clocks at their period, each tile
at its own sign-off power (7.597 mW) and each SRAM at the limits' 12 mW,
feeds both nets at the committed M9 feed points, and solves the grid of the
clock-tree database. The same script on the routed top, with the same power
model, gives the routed column::

    net   clock tree   routed     worst cell                        worst beside an SRAM
    VDD   1.349%       1.357%     u_output_fifo.entry_data[356]     9.13 mV (1.30%)
    VSS   1.421%       1.443%     u_output_fifo.entry_data[356]     9.91 mV (1.42%)

Macros draw 96.8 of the 105.7 mW in this model, so the grid's drop follows
the tiles, and the worst cell lies at the east edge (x = 513 um), not in the
SRAM channels. The read registers beside the SRAM pins do not set the drop,
and they were not gated. The estimate reads 0.2 to 0.3 points above
sign-off's routed figure (1.15%, run V3), whose cell activity comes from the
workload. With the feed points of one 60 um corner alone
(``make VARIANT=l6wm cts-drop-broken``) the estimate reads 44.3% and fails on
its limit, as it must.

Clock trials (C0 to C9)
-----------------------

The top's mean arrivals must stay within 5 ps of release 1.2's: ``clk``
354.5 ps (SS) and 237.5 ps (FF), ``pclk`` 88.1 ps and 56.4 ps. Offsets in ps
against those, with the routed top's SS setup and FF hold slack from the flow:

=====  ================================================  ======  ======  ======  ======  =============
run    top's tree                                        clk SS  clk FF  pclk    pclk    setup / hold
                                                                         SS      FF
=====  ================================================  ======  ======  ======  ======  =============
C0     release 1.6's roots: ``clk`` BUFx12f, ``pclk``    +5.7    +5.0    +17.2   +10.4   +89.8 / +6.5
       BUFx8 with a BUFx12f level 20 um west
C1     ``clk`` root BUFx10, ``pclk`` BUFx8, no level     +8.2    +6.0    +3.4    +0.6    +80.8 / +7.6
C2     ``clk`` root BUFx16f (the builder's own)          +10.3   +8.4    +3.2    +0.4    +57.0 / +7.9
C3     ``clk`` root BUFx24                               +10.4   +8.7    +3.3    +0.5    +55.8 / +7.9
C4     ``clk`` root BUFx12f, ``pclk`` BUFx8, no level    +7.8    +6.5    +3.3    +0.5    +90.7 / +7.7
C5     C4 with every buffer below the ``clk`` root a     +12.2   +10.0   +3.2    +0.4    +76.7 / +7.7
       BUFx24
=====  ================================================  ======  ======  ======  ======  =============

``pclk`` needs no level here: with 1.6's level it came out 17 ps late, and
without it within 3.4 ps at both corners. ``clk`` was the miss. The tree
builder's own root (C2) puts it 10.3 ps late at SS, where release 1.6's
tree with its builder's root came out 2.9 ps early (run K1). The root's size
moves the mean by 2.5 ps at most (C1 to C4), and stronger buffers below the
root (C5) made it later, not earlier, since they load the root more.

The cause is in the tile's timing view. The builder balances the top's
registers against the tile's registers, the arrival at each tile's ``clk``
pin plus the insertion delay that its view gives, and release 1.6's view
gives about 13 ps more than release 1.2's at SS (midway between its
``min_clock_tree_path`` and ``max_clock_tree_path``, 188 ps against 175 ps).
With the tile pins reached at 174 ps (mean of early and late), the
registers land at 174 + 188 = 362 ps, which is C4's 362.3 ps. The way to an
earlier mean is therefore a faster path to the tile pins, shared with every
register, not another balance. Every ``clk`` sink, tile pin or register,
passes the same three hops from the root at the west edge (x = 1 um) to the
tree's centre (x = 309 um), each about 100 um of wire with one buffer as
its load. Their wires were routed at the default width, 19 ohm/um on M5,
and took about 9.5 ps of each hop's 29 ps.

=====  ================================================  ======  ======  ======  ======  =============
run    C4's tree with ``clk``'s upper nets wider         clk SS  clk FF  pclk    pclk    setup / hold
                                                                         SS      FF
=====  ================================================  ======  ======  ======  ======  =============
C6     three hops, double width and spacing              +4.8    +4.4    +3.1    +0.5    +67.4 / +8.2
C7     five levels (six nets), double width              +6.4    +5.4    +3.5    +0.6    +61.5 / +7.6
C8     three hops, triple width, double spacing          +4.3    +3.9    +3.3    +0.5    +60.0 / +7.6
C9     four levels (four nets), triple width             +5.2    +4.4    +3.1    +0.4    +71.6 / +7.7
=====  ================================================  ======  ======  ======  ======  =============

C8 is kept (``CLOCK_TRUNK_LEVELS`` in ``flow/clock_tree.tcl``, set in
``flow/wide_memory.mk``): the three hops' outputs come 0.7, 1.7 and 3.3 ps
earlier than in C4, and the tile pins about 3.7 ps earlier, so the whole
tree moves with them and the registers' mean falls by 3.5 ps at SS and 2.6
ps at FF. The nets of the fourth and fifth levels branch to two and three
loads over shorter distances, where width adds more capacitance than it
takes resistance, and widening them came out later (C7, C9). The tile's
registers stay balanced with the top's (365.4 ps against 358.8 ps at SS, 6.6
ps apart as in C4). The margin is small: 0.7 ps at SS and 1.1 ps at FF
within the 5 ps, on a layout whose clock reports came out the same when it
was built again at 8 threads. The router met the wider nets with no
violation, and setup at the top fell from +90.7 to +60.0 ps in the flow, on
other paths that repair left differently, with hold unchanged.

