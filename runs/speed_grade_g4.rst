The 1.25 GHz speed grade, runs G1 to G4 and A2
==============================================

Release 1.3 is release 1.2's function closed at 800 ps at both levels. It is
built by ``make VARIANT=1g25`` from release 1.2's patched sources, with the
constraints in ``constraints/1g25/`` and the stage scripts that build releases
1.0 to 1.2. This record gives the runs that closed it, from the first build
at 800 ps to the sign-off run G4 whose rows are in ``runs/signoff.csv``.

The plan was run A1 (``runs/analysis_1g25.rst``): release 1.2's routed
layouts timed at 800 ps fail by up to -68.5 ps in the tile, -50.4 ps at the
top and -73.5 ps flat, on gates rather than wires. A1 expected threshold
voltage to close most of it, and named the magnitude unit, the shared clear
and the multiplier's product add as the classes that might need more.

What was changed
----------------

Nothing beyond the period. The first build synthesized both levels at 800 ps
and placed and routed them with release 1.2's stage scripts, and every class
of A1 closed in it, so no trial at placement or global route was needed and
no RTL, script setting or ECO stage was added for timing.

======================================  ==========================  ==========================
figure                                  release 1.1 and 1.2         speed grade (G4)
======================================  ==========================  ==========================
tile, synthesized cells and area        33,840, 4,949.5 um2 (T6)    35,091, 5,053.4 um2
tile, SLVT cells at synthesis           1,837                       3,859
tile, cells placed / routed             35,648 / 37,399 (P6, D2)    36,877 / 38,616
tile, SLVT share routed                 6.2% (D2)                   9.9%
top's own cells, synthesized / routed   10,598 / 15,658 (E4)        10,596 / 15,655
top, SLVT share routed                  4.8% (E4)                   11.6%
engine, cells routed                    314,850 (E4)                324,583
engine, SLVT share                      6.1% (E4)                   10.0%
======================================  ==========================  ==========================

The flow's own worst setup slack at SS, stage by stage, in ps (G4's build;
clocks ideal before the tree, propagated after it):

==============  ================  =====================  ==========  =============  ===========
level           global placement  detailed placement     clock tree  global route   routed
==============  ================  =====================  ==========  =============  ===========
tile            -1.4              +1.9                   +21.9       +14.0          +15.5
top             -139.8            -47.7                  +5.1        +26.7          +27.7
==============  ================  =====================  ==========  =============  ===========

Global routing ended without overflow at both levels (3.5% of the tile's
capacity used, 21.3% of the top's). The top's misses before the tree were
the input stream's skid buffer into the job counters and ``m_axis_tready``
into the flag, with ideal clocks. The tree and the repair after it closed
them, as in release 1.1, whose top placed at -53.5 ps at 888.8 ps.

Synthesis at 800 ps did the work that A1 asked of threshold voltage and adder
structure. It doubled the tile's SLVT cells and built faster adders: the
worst loop now runs through 17 cells, 7 of them SLVT and two ``FAx1``, where
A1 found six RVT ``FAx1`` carry stages, and the multiplier's product add
holds 16 LVT and 4 SLVT cells. Each field accumulator stays one saturating
carry-propagate add with its clear, since synthesis chooses only the adder's
cells and the RTL is release 1.2's.

The runs
--------

* **G1**, commit 78177ee, ``make signoff VARIANT=1g25`` without ``--record``.
  The layouts were those of the first build at 6 threads. Every own check
  passed, and the tile's sign-off passed every check but ``record``, which
  had no row to compare with. The top's sign-off was stopped once a
  comparison of the pin order with release 1.2's routed top showed every edge
  in a different order: the floorplan script placed the top's pins anew with
  ``place_pins``, which keeps the edges but not the order.
* **G2**, commit 21dd547, with ``--record``, was stopped during the tile's
  sign-off, so that the next run would sign off layouts built at the pinned 8
  threads with the top's pins held.
* **G3**, commit 7a74125, failed in its layout step. The new pin code in the
  floorplan script passed its DEF pattern to ``regexp`` without ``--``, and
  the variable that names the held DEF reached the nested make that builds
  release 1.1's top, whose floorplan then failed the same way.
* **G4**, commit 5e1ea10, ``make signoff VARIANT=1g25`` with ``--record``.
  Both levels were rebuilt at 8 threads, the top's pins from release 1.2's
  routed top on their edges, layers and order, the spine pins moved by
  1.152 um with the spine (a whole number of 0.192 um, so that both the M4
  and the M6 pins stay on their tracks). The summary ends "12 passed,
  0 failed".

In G4 the nested makes rebuilt release 1.1's tile and release 1.2's top with
the changed scripts, and their DEF equal the digests of
``runs/release_1.2_layouts.txt``.

G4's verdicts::

    SIGNOFF PASS lane_tile_1g25: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS aerial_engine_1g25: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off figures
----------------

In ps, from G4's reports, against the release runs of 1.1 (D2, the tile)
and 1.2 (E4, the top and flat):

===========================  =================================  =====================================
figure                       1.1 / 1.2 at 888.8 ps              speed grade at 800 ps (G4)
===========================  =================================  =====================================
tile setup, SS               +26.6, tap copy into a multiplier  +19.0, ``magnitude.scale_round`` to
                                                                ``magnitude.scaled[23]``
tile hold, FF                +7.2, scan path                    +5.9, ``window.shifter[38]`` to a
                                                                multiplier's scan input
top setup, SS                +48.2, inside the job queue        +26.7, ``m_axis_tready`` to
                                                                ``u_error_flags.flags[6]``
top hold, FF                 +11.3                              +11.4, a mask-ring read register's
                                                                scan input
flat setup, SS               +15.3                              +6.2, ``m_axis_tready`` to
                                                                ``u_error_flags.flags[6]``
flat hold, SS / FF           +20.0 / +7.5                       +16.8 / +5.8
worst loop, setup SS         +30.2                              +52.9 (``gen_lane[1]``
                                                                ``accumulator_im``, every tile)
worst loop, hold SS / FF     +119.5 / +54.9                     +120.9 / +51.7
tile port registers          -3.7 to -0.7 ps of the mean (A1)   4.0 ps at SS (sign-off ``port_skew``)
top port registers           within 13.6 ps of the mean (D2)    11.9 ps at SS, 0 of 407 over 40 ps
===========================  =================================  =====================================

The flat figures are GF4, the flat timing of G4 (``make flat-timing``, the
flow's extraction), with all 96 loops listed and no exception over any loop.

What limits the worst paths after closure: in the tile, the magnitude unit's
rounding and scaling add, from ``scale_round`` to ``scaled[23]`` at sign-off
and from ``power[43]`` to ``scale_terms[94]`` in A2 (18 cells, 10 of them
SLVT, four ``FAx1``, wire under 1%), is limited by its gates, and a further
register split there, as A1 proposed, would be the next step if more margin
were needed. At the top and flat, the path from ``m_axis_tready`` into the
FULL_SCALE flag is limited by the wire across the die, described below. The
tile's hold at FF is set by a scan path between neighbouring registers with
one flop and no buffer (``window.shifter[38]`` to a multiplier's scan input).

The routed levels are drawn in ``runs/pictures/1g25/lane_tile_routed.png``
and ``runs/pictures/1g25/aerial_engine_routed.png``.

Path classes after closure, run A2
----------------------------------

Run A2 is ``make speed-grade-analysis ANALYSIS=build/1g25_closure
ANALYSIS_TILE=build/1g25/lane_tile ANALYSIS_TOP=build/1g25/aerial_engine``,
the script of A1 on G4's layouts with the flow's extraction. Worst setup
slack at SS in ps, A1 on release 1.2 against A2 on the speed grade, both at
800 ps; no endpoint fails in A2, and hold passes in every class:

======================================  ==============  ==============
class                                   A1              A2
======================================  ==============  ==============
accumulator loops (flat, 96)            -58.6           +52.9
tap copy into the multipliers           -68.5           +18.7
multiplier stages (flat)                -73.5           +12.1
accumulator clear and product           -56.3           +27.5
magnitude unit                          -68.0           +15.5
results                                 -41.5           +70.2
tile's tap ports in 520 ps              +84.6           +71.6
tile's other ports in 520 ps            +77.0           +60.8
job queue                               -50.4           +92.5
SRAM reads, typical view                +361.9          +302.3
spine, worst tile                       +36.7           +88.2 (``u_tile7``)
stream ports, on the views / flat       -41.5 / -46.6   +27.7 / +6.2
clk and pclk crossings                  +105.5          +299.6
scan paths in mode func (flat)          -32.8           +45.4
all endpoints, flat                     -73.5           +6.2
======================================  ==============  ==============

The crossing from the clear mask into the flag gained 194 ps because the top
is placed afresh: in release 1.2 the ECO had put the flag at the east edge,
and A1 found that crossing in ten RVT cells with five repeaters across the
die. The stream ports now set the top's and the flat worst path, from
``m_axis_tready`` into the FULL_SCALE flag. The placer put the flag at
x = 143 um, at the west end of the spine beside its other fan-in from the APB
registers, while ``m_axis_tready`` enters at the east edge (x = 540.5 um).
The path holds the output handshake's AND gate, six ``BUFx6f`` repeaters and
the flag's AO32, all SLVT, 267.5 ps of which 56.1 ps are wire, after the
400 ps that the comparator's budget takes. Flat timing reads it 21.4 ps worse
than the top on its views, because flat timing counts the port budget from
the engine's mean clock arrival, tiles included, which is later than the
top's own (see the README's weaknesses of release 1.0).

Clocks: the tile's tree has a mean insertion delay of 185.0 ps at SS
(117.2 ps at FF) and its 62 tap port registers lie -4.2 to +1.4 ps from
that mean. At the top the tiles' registers arrive 21.9 ps (SS) and 13.4 ps
(FF) after the mean of the top's own registers, against 8.8 and 4.6 ps in
1.1 (the clock reports of G4, ``make route-aerial_engine``). Sign-off's
``clocks`` check passed with every port register within 11.9 ps of its mean.

Area, power and drop
--------------------

============================  ==========================  ==========================
figure                        release 1.1 and 1.2         speed grade (G4)
============================  ==========================  ==========================
tile die                      85.266 x 126.900 um,        86.076 x 127.980 um,
                              10,820 um2 (D2)             11,016 um2 (+1.8%)
top die                       536.22 x 268.11 um,         540.54 x 270.27 um,
                              143,766 um2 (D2)            146,092 um2 (+1.6%)
tile utilization              57.6% (D2)                  57.5%
channels                      8.0 um, 12.0 um spine       7.956 to 8.004 um, 12.0 um spine
tile power at TT              10.24 mW, leakage 0.053     11.50 mW, leakage 0.064
top power at TT               154.4 mW, the top's own     172.9 mW, the top's own
                              leakage 1.046 (E4)          leakage 1.059
drop, tile                    0.27% VDD, 0.28% VSS (D2)   0.32% VDD, 0.36% VSS
drop, top                     1.48% VDD, 1.35% VSS (E4)   1.74% VDD, 1.50% VSS
============================  ==========================  ==========================

The growth of both dies bought the cells that synthesis spent on the shorter
period: 2.1% more cell area in the tile at synthesis, at the same 58%. Power
is on the bench's workload (``test=workload``), which at 800 ps takes
15,633 ns where it took 17,263 ns. The tile's energy for it rose 1.6%
(179.7 against 176.8 nJ), so almost all of the 12% rise in power is the
shorter period. The drop rose with the clock and with the SRAMs' power for
the analysis (6.7 and 4.5 mW in place of 6 and 4 mW).

Checks seen to fail
-------------------

Two checks are new for the speed grade, and each was run once on a bad input:

- The floorplan's count of held pins, run alone on the speed grade's
  synthesized top with a copy of release 1.2's routed DEF without
  ``s_axis_tlast``, stopped the stage with exit 1::

      FINDING pins: 365 of 366 ports placed from /tmp/fpcheck/broken.def

- The engine's SLVT share, now a check of ``make targets`` like each level's,
  failed on G1's layouts (324,231 cells in the engine) in a copy of the script
  with the ceiling at 9.5%, which the line prints rounded::

      FAIL  engine SLVT share: 9.9% of 324231 cells in the top and 8 tiles (at most 10%)

What was not done
-----------------

No RTL, stage setting or ECO was needed, so the three attempts that the
pending rule asks for before an item may stay open did not arise, and no
pending row was written. The worst paths were read in A2 and in sign-off's
reports; the slacks of the flow's extraction and of sign-off's differ by a
few ps, and A2 reads the flow's.
