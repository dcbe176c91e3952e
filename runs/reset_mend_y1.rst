Runs Y0 to Y4 and U0 to U7: the core reset's minimum length
=============================================================

The fault
---------

The tiles take the core reset two ``clk`` cycles after the top's blocks:
``rtl/aerial_engine.sv`` registered the synchronised reset once for the top
(``core_reset_n``) and once more for the tiles (``tile_reset_n``), and each
tile registers it again at its pin. The result collector's spine registers
of the tiles' result ports (``full_seen``, ``valid_seen``, ``data_seen`` and
``last_seen``) have no reset, while its tile pointer, ``busy`` and byte and
beat counts restart with the top. A core reset that one to three edges
sampled let the collector run again while the tile still sent, or still
flagged ``res_full`` for, the transfer that the tile's own later reset cut:
the collector counted stale bytes into a new beat, which left every later
row's bytes out of phase, or asked the tile and waited for a last byte that
never came. The same window lay between every block of the top and a tile:
the sequencer reads ``tap_accept``, the tap and window feeders drive the
tiles' input pins, and the collector reads the result ports and drives
``res_request``.

Run Y0: the bench's case failing before the change
--------------------------------------------------

The locked bench's ``core_reset`` run ends with a lone job timed, the same
job with ``rst_n`` low for one ``clk`` cycle 15 cycles before its first
output beat, and the job once more, which must come whole and in the same
time. Run Y0 is that run on commit 46bb7e5, whose RTL is the released one,
``poppy sim`` with the bench's files and ``+test=core_reset``:

=================================  ==============================  ==============================
sources                            lone job's first beat           after the one-cycle reset
=================================  ==============================  ==============================
release 1.0 (four lanes)           4,789 cycles after its last     no output beat; watchdog at
                                   input beat                      cycle 56,317, 0 of 8 beats
release 1.7 (six lanes, three      4,951 cycles                    no output beat; watchdog at
256x256 SRAMs)                                                     cycle 56,981, 0 of 12 beats
=================================  ==============================  ==============================

Both runs end in ``BENCH FAIL``. STATUS, ROWS_DONE and JOBS_DONE read as
they should 600 cycles after the pulse; the engine then takes the third job
and never sends its row.

The change
----------

``rtl/aerial_engine.sv`` keeps the last three values of the core reset
register (``core_reset_history``) and lets the register rise only once all
three are low or it is already high::

    core_reset_history <= {core_reset_history[1:0], core_reset_n};
    core_reset_n <= core_reset_synced & (core_reset_n | ~|core_reset_history);

Once low, the register stays low for at least four cycles. The tiles' reset
is then low at their pins and their result ports at their reset values in
the spine registers before any block of the top leaves reset, so a short
reset leaves the core as a reset of four cycles does, and a reset of four
cycles or more enters and leaves as before. The change covers every port
between the top and a tile, since it acts on the reset that all of the top's
blocks take. ``eco/reset_mend/reset_mend_rtl.patch`` is the change as a
patch.

Run Y1: the bench's case at every release's sources
---------------------------------------------------

Run Y1 is the ``core_reset`` run on the changed RTL (the tree of commit
435a9dc), for each variant's sources as make expands them: four lanes, six
lanes, the full-scale flag, the speed grade at ``+period_ns=0.800``, spare
cells, output-held, low power and three 256x256 SRAMs. All eight end in
``BENCH PASS``, each with the lone job correct after the one-cycle reset in
the same number of cycles as before it (4,789 at four lanes, 4,951 at six
with three SRAMs). The bench's other runs are part of each release run's
sign-off (``bench``, ``gatesim``, ``mutants``) below.

Run Y2: the layouts
-------------------

Run Y2 is the layout of every release in the tree that became commit
435a9dc, in an empty build folder at 8 threads: the five tiles
(``make VARIANT=... route-lane_tile gds-lane_tile views-lane_tile``) and
then the eight tops (``route-aerial_engine gds-aerial_engine``) in the
order 1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 1.6, 1.7. A tile takes about a minute, a
top one to two.

- Every tile's DEF and GDS equal its release's digests: the tile RTL is
  unchanged.
- Each top that the flow places and routes (releases 1.0, 1.1, 1.3, 1.4, 1.6
  and 1.7) is built from its sources with the patch taken back out
  (``flow/reset_mend.mk``). Its finished start
  (``build/VARIANT/aerial_engine/start_final.def``) equals its release's
  routed top byte for byte, against the DEF digests that
  ``runs/release_1.x_layouts.txt`` held before this change.
- The ECO stage (``flow/eco.tcl`` on ``eco/reset_mend/reset_mend_eco.v``)
  then adds three scan flops named as synthesis names the history
  registers, three inverters, an AND3 and an OA21 beside the core reset
  register. The flops take its clock and scan enable and join the core
  chain just ahead of it. On each of the six tops: 8 cells added, 0 start
  cells moved or resized, 13 nets rerouted, 0 routing violations, and the
  flow's timing at both corners within 1 ps of the finished start.
- Release 1.2's full-scale ECO starts from release 1.1's changed top: 81
  cells added, 0 start cells moved, 243 nets rerouted (247 on the unchanged
  top). Release 1.5's metal edits start from release 1.4's changed top and
  find their spares and nets as before, with no violation.
- ``runs/release_1.0_layouts.txt`` to ``runs/release_1.7_layouts.txt`` hold
  the digests of these layouts.

Run Y3: sign-off's logic checks on four tops
--------------------------------------------

``signoff run ... --only equiv,rtl,structure,crossings,frozen`` on release
1.0's, 1.2's, 1.5's and 1.7's changed tops (Y2's build, with the narrowed
unread-input waiver of commit d44ee17) passed every item: the layout equals
the top synthesized from the changed sources and the changed RTL, every
crossing has its scheme, and the waiver's names (27 at four lanes, 26 from
release 1.2) all match an unread input. ``make scan-check-aerial_engine
four-state`` on release 1.0's top: 9 chains shifted in order, chain 7 with
the core reset register now holding 355 of the top's flops (352 at the scan
stage), and every control output known for 64 core cycles.

Run Y4: two probes
------------------

Two probe benches were written for this change and run once; they are not
committed and no make target runs them.

- The core reset's release: release 1.0's top, ``rst_n`` low for 1 to 8
  edges, from 0.3 of a period after an edge. ``s_axis_tready`` rises at the
  6th ``clk`` edge after the edge that samples ``rst_n`` high for a one-cycle
  reset, the 5th for two, the 4th for three and the 3rd for four or more;
  on commit 46bb7e5's RTL at the 3rd for every length. Every case lies within
  the interface's 3rd to 6th edge.
- An ERROR write's wait states: release 1.7's top, 200 writes of 0x7F at
  ``pclk`` 100 MHz and ``clk`` 888.8 ps, with ``pclk``'s phase moved by up to
  a ``clk`` period before each: four wait states in all 200, counted as the
  bench counts them.

The waiver narrowed
-------------------

Commit d44ee17 names only the APB write-data bits that no register reads in
each top's unread-input waiver: bits 31 to 7 beside ``apb_penable`` (31 to 6
in releases 1.0's and 1.1's configurations). Sign-off's ``structure`` check
passed with it in runs Y3 and U0 to U7. The metal-only trial's
configuration (``aerial_engine_1g25sp_metal``) has the same table; it was
not run, since the trial has no layout in this change.

Runs U0 to U7: the release runs
-------------------------------

Run U\ *n* is release 1.\ *n*'s release command, ``make signoff
VARIANT=... SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5``, on a fresh clone of
commit d44ee17 under ``/work``, with ``build/`` linked to an empty folder and
an empty ``HOME``. They ran three side by side on the 15 cores (U2, U6 and
U7, then U3, U4 and U5) and then two (U0 and U1), taking 50 to 70 minutes
each; the layouts are built at the pinned 8 threads whatever the load. Each run builds every file of another release that its steps read,
so each clone laid out its releases' references again from nothing.

Run U7, release 1.7 (``VARIANT=l6wm``), summary::

    layout                  PASS  exit 0 after 231 s; flow's final timing: lane_tile SS setup 14.2 hold 22.2 ps, lane_tile FF setup 178.9 hold 6.1 ps, aerial_engine SS setup 60.0 hold 32.3 ps, aerial_engine FF setup 231.8 hold 7.6 ps
    feed-points             PASS  exit 0 after 5 s
    signoff-lane_tile       PASS  SIGNOFF PASS lane_tile_l6lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults (5 n/a, 29 pass); setup +21.2 ps, hold +5.3 ps, drop 0.32%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine   PASS  SIGNOFF PASS aerial_engine_l6wm: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +72.0 ps, hold +7.8 ps, drop 1.15%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile          PASS  exit 0 after 14 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine      PASS  exit 0 after 15 s; 9 chains shifted in order, 0 failed
    four-state              PASS  exit 0 after 8 s; passed on rtl and netlist
    flat-timing             PASS  exit 0 after 48 s; setup at SS +14.2 ps (loops from +62.9 ps), hold at SS +22.2 ps (loops from +121.0 ps), hold at FF +6.1 ps (loops from +52.3 ps)
    targets                 PASS  exit 0 after 49 s; 23 met, 0 missed
    lane-gates              PASS  exit 0 after 12 s
    handoff                 PASS  exit 0 after 46 s
    full-scale              PASS  exit 0 after 16 s
    power-gates             PASS  exit 0 after 12 s
    transactions            PASS  exit 0 after 15 s
    memory-schedule         PASS  exit 0 after 20 s
    address-map-mutants     PASS  exit 0 after 12 s
    targets-broken-drop-in  PASS  exit 0 after 165 s
    power-breakdown         PASS  exit 0 after 4 s
    cts-drop                PASS  exit 0 after 3 s
    cts-drop-broken         PASS  exit 0 after 2 s

    summary: 20 passed, 0 failed

Run U6, release 1.6 (``VARIANT=l6lp``), summary::

    layout                  PASS  exit 0 after 222 s; flow's final timing: lane_tile SS setup 14.2 hold 22.2 ps, lane_tile FF setup 178.9 hold 6.1 ps, aerial_engine SS setup 35.5 hold 36.4 ps, aerial_engine FF setup 199.7 hold 10.1 ps
    feed-points             PASS  exit 0 after 2 s
    signoff-lane_tile       PASS  SIGNOFF PASS lane_tile_l6lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults (5 n/a, 29 pass); setup +21.2 ps, hold +5.3 ps, drop 0.32%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine   PASS  SIGNOFF PASS aerial_engine_l6lp: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +57.1 ps, hold +4.0 ps, drop 2.07%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile          PASS  exit 0 after 10 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine      PASS  exit 0 after 10 s; 9 chains shifted in order, 0 failed
    four-state              PASS  exit 0 after 5 s; passed on rtl and netlist
    flat-timing             PASS  exit 0 after 31 s; setup at SS +14.2 ps (loops from +62.9 ps), hold at SS +22.2 ps (loops from +121.0 ps), hold at FF +4.1 ps (loops from +52.3 ps)
    targets                 PASS  exit 0 after 15 s; 25 met, 0 missed
    lane-gates              PASS  exit 0 after 7 s
    handoff                 PASS  exit 0 after 44 s
    full-scale              PASS  exit 0 after 24 s
    power-gates             PASS  exit 0 after 14 s
    lockstep                PASS  exit 0 after 50 s
    power-activity          PASS  exit 0 after 523 s
    power-windows           PASS  exit 0 after 103 s
    power-breakdown         PASS  exit 0 after 3 s
    targets-broken-drop-in  PASS  exit 0 after 84 s

    summary: 18 passed, 0 failed

Run U2, release 1.2 (``VARIANT=l6eco``), summary::

    layout                 PASS  exit 0 after 140 s; flow's final timing: lane_tile SS setup 20.3 hold 20.0 ps, lane_tile FF setup 172.9 hold 7.5 ps, aerial_engine SS setup 38.4 hold 36.8 ps, aerial_engine FF setup 233.1 hold 11.9 ps
    feed-points            PASS  exit 0 after 1 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_l6: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults (7 n/a, 27 pass); setup +26.6 ps, hold +7.2 ps, drop 0.28%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_l6_eco: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +48.2 ps, hold +11.3 ps, drop 1.48%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile         PASS  exit 0 after 9 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 8 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 3 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 22 s; setup at SS +15.3 ps (loops from +30.2 ps), hold at SS +20.0 ps (loops from +119.5 ps), hold at FF +7.5 ps (loops from +54.9 ps)
    targets                PASS  exit 0 after 5 s; 12 met, 0 missed
    lane-gates             PASS  exit 0 after 5 s
    handoff                PASS  exit 0 after 20 s
    full-scale             PASS  exit 0 after 9 s

    summary: 12 passed, 0 failed

Run U3, release 1.3 (``VARIANT=1g25``), summary::

    layout                 PASS  exit 0 after 202 s; flow's final timing: lane_tile SS setup 15.5 hold 16.8 ps, lane_tile FF setup 147.3 hold 5.8 ps, aerial_engine SS setup 27.7 hold 40.3 ps, aerial_engine FF setup 154.5 hold 11.2 ps
    feed-points            PASS  exit 0 after 1 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_1g25: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults (6 n/a, 28 pass); setup +19.0 ps, hold +5.9 ps, drop 0.36%, mutants 93.3%, control mutants 95.0%, die 11,016 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_1g25: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +26.9 ps, hold +11.4 ps, drop 1.75%, mutants 100.0%, control mutants 95.0%, die 146,092 um2
    scan-lane_tile         PASS  exit 0 after 9 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 7 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 2 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 23 s; setup at SS +6.2 ps (loops from +52.9 ps), hold at SS +16.8 ps (loops from +120.9 ps), hold at FF +5.8 ps (loops from +51.7 ps)
    targets                PASS  exit 0 after 5 s; 12 met, 0 missed
    lane-gates             PASS  exit 0 after 6 s
    handoff                PASS  exit 0 after 22 s
    full-scale             PASS  exit 0 after 13 s

    summary: 12 passed, 0 failed

Run U4, release 1.4 (``VARIANT=1g25sp``), summary::

    layout                 PASS  exit 0 after 277 s; flow's final timing: lane_tile SS setup 16.3 hold 16.1 ps, lane_tile FF setup 143.0 hold 5.9 ps, aerial_engine SS setup 31.8 hold 41.6 ps, aerial_engine FF setup 169.2 hold 11.1 ps
    feed-points            PASS  exit 0 after 2 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_1g25sp: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults (6 n/a, 28 pass); setup +20.9 ps, hold +5.1 ps, drop 0.37%, mutants 93.3%, control mutants 95.0%, die 11,002 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_1g25sp: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +35.7 ps, hold +10.2 ps, drop 1.73%, mutants 100.0%, control mutants 95.0%, die 146,092 um2
    scan-lane_tile         PASS  exit 0 after 8 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 7 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 3 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 25 s; setup at SS +6.2 ps (loops from +43.9 ps), hold at SS +16.1 ps (loops from +120.4 ps), hold at FF +5.9 ps (loops from +51.7 ps)
    targets                PASS  exit 0 after 7 s; 25 met, 0 missed
    lane-gates             PASS  exit 0 after 5 s
    handoff                PASS  exit 0 after 29 s
    full-scale             PASS  exit 0 after 17 s
    revision               PASS  exit 0 after 17 s
    targets-broken         PASS  exit 0 after 60 s

    summary: 14 passed, 0 failed

Run U5, release 1.5 (``VARIANT=1g25m1``), summary::

    layout                 PASS  exit 0 after 339 s; flow's final timing: lane_tile SS setup 16.3 hold 16.1 ps, lane_tile FF setup 143.0 hold 5.9 ps, aerial_engine SS setup 26.8 hold 41.6 ps, aerial_engine FF setup 169.5 hold 11.0 ps
    feed-points            PASS  exit 0 after 6 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_1g25sp: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults (6 n/a, 28 pass); setup +20.9 ps, hold +5.1 ps, drop 0.37%, mutants 93.3%, control mutants 95.0%, die 11,002 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_1g25m1: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +32.3 ps, hold +10.2 ps, drop 1.73%, mutants 100.0%, control mutants 95.0%, die 146,092 um2
    scan-lane_tile         PASS  exit 0 after 9 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 11 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 6 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 24 s; setup at SS +1.9 ps (loops from +43.9 ps), hold at SS +16.1 ps (loops from +120.4 ps), hold at FF +5.9 ps (loops from +51.7 ps)
    targets                PASS  exit 0 after 67 s; 31 met, 0 missed
    lane-gates             PASS  exit 0 after 6 s
    handoff                PASS  exit 0 after 23 s
    full-scale             PASS  exit 0 after 7 s
    revision               PASS  exit 0 after 8 s
    output-held            PASS  exit 0 after 7 s
    targets-broken-eco     PASS  exit 0 after 87 s

    summary: 15 passed, 0 failed

Run U0, release 1.0 (no VARIANT), summary::

    layout                 PASS  exit 0 after 129 s; flow's final timing: lane_tile SS setup 18.0 hold 24.0 ps, lane_tile FF setup 182.7 hold 6.9 ps, aerial_engine SS setup 91.5 hold 20.3 ps, aerial_engine FF setup 245.9 hold 2.5 ps
    feed-points            PASS  exit 0 after 0 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (6 n/a, 28 pass); setup +23.5 ps, hold +6.0 ps, drop 0.29%, mutants 96.7%, control mutants 95.0%, die 9,257 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults (4 n/a, 30 pass); setup +101.5 ps, hold +1.9 ps, drop 1.58%, mutants 100.0%, control mutants 95.0%, die 123,674 um2
    scan-lane_tile         PASS  exit 0 after 9 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 7 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 1 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 20 s; setup at SS +12.8 ps (loops from +46.4 ps), hold at SS +20.3 ps (loops from +132.5 ps), hold at FF +2.5 ps (loops from +59.1 ps)
    targets                PASS  exit 0 after 3 s; 12 met, 0 missed
    lane-gates             PASS  exit 0 after 3 s
    handoff                PASS  exit 0 after 21 s

    summary: 11 passed, 0 failed

Run U1, release 1.1 (``VARIANT=l6``), summary::

    layout                 PASS  exit 0 after 137 s; flow's final timing: lane_tile SS setup 20.3 hold 20.0 ps, lane_tile FF setup 172.9 hold 7.5 ps, aerial_engine SS setup 38.4 hold 36.8 ps, aerial_engine FF setup 232.8 hold 11.9 ps
    feed-points            PASS  exit 0 after 0 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_l6: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults (7 n/a, 27 pass); setup +26.6 ps, hold +7.2 ps, drop 0.28%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_l6: 30 passed; not applicable: frozen, antenna, rebuilt, faults (4 n/a, 30 pass); setup +48.3 ps, hold +11.3 ps, drop 1.48%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile         PASS  exit 0 after 11 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 6 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 2 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 22 s; setup at SS +15.3 ps (loops from +30.2 ps), hold at SS +20.0 ps (loops from +119.5 ps), hold at FF +7.5 ps (loops from +54.9 ps)
    targets                PASS  exit 0 after 6 s; 12 met, 0 missed
    lane-gates             PASS  exit 0 after 5 s
    handoff                PASS  exit 0 after 23 s

    summary: 11 passed, 0 failed

All eight release runs ended in ``SIGNOFF PASS`` at both levels with the
release bars, every own step passed, and each run's layouts equal
``runs/release_1.x_layouts.txt`` (4 of 4 files, ``scripts/layout_digest.py
check`` on each clone's build). The sign-off command's ``record`` check
passed against the committed ``runs/signoff.csv`` in every run: no main
figure moved by 2%. The figures that the ECO moved at the top:

=======  ==============  ==============  ===================  ==============
release  setup (SS)      hold (FF)       cells, top           power (TT)
=======  ==============  ==============  ===================  ==============
1.0      +101.5 ps       +1.9 ps         15,831 (+8)          134.0 mW
1.1      +48.3 ps        +11.3 ps        15,585 (+8)          154.4 mW
1.2      +48.2 ps        +11.3 ps        15,666 (+8)          154.4 mW
1.3      +26.9 ps        +11.4 ps        15,663 (+8)          172.9 mW
1.4      +35.7 ps        +10.2 ps        16,277 (+8)          173.1 mW
1.5      +32.3 ps        +10.2 ps        16,277 (+8)          173.1 mW
1.6      +57.1 ps        +4.0 ps         15,698 (+8)          133.4 mW
1.7      +72.0 ps        +7.8 ps         16,643 (+8)          114.0 mW
=======  ==============  ==============  ===================  ==============

The tiles' figures are those of their releases. In release 1.7 the mean
``clk`` arrival at the top's registers is 359.1 ps at SS and 241.6 ps at FF,
+4.6 and +4.1 ps against release 1.2's (at most 5 ps), where the start had
+4.3 and +3.9 ps.

Runs R45 to R52 and Z1: the same layouts and verdicts on another machine
------------------------------------------------------------------------

These runs were made on a replacement of the 15-core machine, with an empty
``/var/cache``, on fresh clones of commit 9ddada0, whose design, scripts and
configurations are those of d44ee17.

- Runs R45 to R52: ``make layouts-1.0`` to ``make layouts-1.7`` one after
  another in one clone with an empty build folder and ``HOME``: each ended
  "4 of 4 equal, 0 differences or gaps" against
  ``runs/release_1.x_layouts.txt``, 18 minutes for all eight. In the same
  clone ``make VARIANT=... pictures`` for each release drew the routed
  pictures of ``runs/pictures/`` from these layouts: every top's picture
  changed from its earlier draw, which was of the top before the ECO, and
  every tile's came out byte for byte as committed. Release 1.7's top
  picture equals the one that run Z1 drew in its own clone, byte for byte.
- Run Z1: release 1.7's release command, ``make signoff VARIANT=l6wm
  SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5``, in a second clone beside R45 to
  R52, 75 minutes. Its summary equals U7's line for line but for the steps'
  times: ``SIGNOFF PASS lane_tile_l6lp: 29 passed`` and ``SIGNOFF PASS
  aerial_engine_l6wm: 31 passed``, setup +72.0 ps and hold +7.8 ps at the
  top, 20 passed, 0 failed. Its layouts equal
  ``runs/release_1.7_layouts.txt`` (4 of 4).
- ``.ci/run`` on a third fresh clone, with an empty ``HOME`` and no other
  run on the machine: 14 of 14 steps passed, 519 s by its own count and
  524 s with the package installation.
