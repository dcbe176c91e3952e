Runs F1 and C0 to C5: release 1.7's floorplan and clock trials
=============================================================

Release 1.7's top holds three ``fakeram7_256x256`` (33.25 by 84 um, 523
signal pins on M4 along one edge at a pitch of 0.144 um) where release 1.6
has eight 256x128 and 256x64 SRAMs in four columns. Every run here is
``make VARIANT=l6wm route-aerial_engine`` at 8 threads over release 1.6's
tile, whose DEF and GDS equal ``runs/release_1.6_layouts.txt``, on the tree of
commit 634f900 or on uncommitted states of ``flow/wide_memory.mk`` and
``flow/clock_tree.tcl`` named below. The clock figures are those of the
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
``runs/pictures/l6wm/``. Detailed routing ended with no violation.

The drop was not read on the clock-tree database: the project has no drop
analysis of its own before routing, and sign-off's ``ir`` check reads the
routed top only. The drop figure of release 1.7 is therefore the routed
top's (run V1), and the read registers were not gated.

Clock trials (C0 to C5)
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
without it within 3.4 ps at both corners. ``clk`` is the miss. The tree
builder's own root (C2) puts it 10.3 ps late at SS, where release 1.6's
tree with its builder's root came out 2.9 ps early (run K1), so this
placement's tree is some 13 ps slower. It holds 90 BUFx12f and 40 BUFx8
where 1.6's holds 112 BUFx6f, and the read registers now lie in channels
twice as wide. The root's size moves the mean by 2.5 ps at most (C1 to C4),
and stronger buffers below the root (C5) made it later, not earlier, since
they load the root more. C4 is kept: it meets ``pclk`` and is closest on
``clk`` among the trials with ``pclk`` met, 2.8 ps (SS) and 1.5 ps (FF)
beyond the 5 ps. The target stays open, with C4's figures, and what limits
it is the tree that the builder makes for this placement; a further attempt
would build ``clk``'s upper levels by hand, which was not tried.
