Runs V1 to V5: release 1.7's sign-off and release
=================================================

Run V1 is ``make signoff VARIANT=l6wm`` with ``--record`` at commit 634f900,
8 threads, on the layouts of run C4 (``runs/wide_memory_f1.rst``), whose
build the run found up to date. Its summary::

    layout                  PASS  exit 0 after 14 s; flow's final timing: ... aerial_engine SS setup 90.7 hold 32.3 ps, aerial_engine FF setup 248.3 hold 7.7 ps
    feed-points             PASS  exit 0 after 5 s
    signoff-lane_tile       PASS  SIGNOFF PASS lane_tile_l6lp: 28 passed; ... setup +21.2 ps, hold +5.3 ps, drop 0.32%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine   FAIL  SIGNOFF FAIL aerial_engine_l6wm (not signed off): 29 passed; failed: frozen; ... setup +100.1 ps, hold +7.8 ps, drop 1.11%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile          PASS  exit 0 after 13 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine      PASS  exit 0 after 13 s; 9 chains shifted in order, 0 failed
    four-state              FAIL  exit 2 after 1 s; passed on nothing
    flat-timing             PASS  exit 0 after 35 s; setup at SS +14.2 ps (loops from +62.9 ps), hold at SS +22.2 ps (loops from +121.0 ps), hold at FF +6.1 ps (loops from +52.3 ps)
    targets                 FAIL  exit 2 after 34 s; 21 met, 2 missed; unparsed line: 'make[1]: *** [flow/checks.mk:64: targets] Error 1'
    lane-gates              PASS  exit 0 after 6 s
    handoff                 PASS  exit 0 after 33 s
    full-scale              FAIL  exit 2 after 0 s
    power-gates             PASS  exit 0 after 7 s
    transactions            PASS  exit 0 after 8 s
    memory-schedule         PASS  exit 0 after 10 s
    address-map-mutants     PASS  exit 0 after 5 s
    targets-broken-drop-in  FAIL  exit 2 after 26 s
    power-breakdown         PASS  exit 0 after 7 s

    summary: 13 passed, 5 failed

The failures and their fixes:

- ``frozen``: the check reads its start, release 1.2's routed top, with this
  configuration's macro views, and 1.2's SRAMs were not among them
  (``unknown library cell referenced (fakeram_256x128)``). Commit 259a929
  lists them, and the check then passed with the note that they are not
  placed at this level.
- ``four-state`` read release 1.6's SRAM models from a fixed file list, and
  ``full-scale`` did not accept ``VARIANT=l6wm``: both mended in 3b9eb3a.
- ``targets`` missed the two ``clk`` arrival targets (+7.8 ps at SS, +6.5 ps
  at FF against 5 ps), which stay open. Its broken inputs required every
  target met on the unbroken inputs and so judged no case; since 3b9eb3a
  each case is judged against its own target, and a case whose target is
  already missed counts as not caught.

V1's folder was emptied by a start of the whole run at commit 986bb8c, which
was stopped in its layout step to save the tile's 15 minutes; the summary
above is the run's printed output. Run V2 is the top's sign-off alone with
``--record`` at commit 986bb8c on the same layout, beside the tile's V1
sign-off, which the top's ``levels`` check read::

    SIGNOFF PASS aerial_engine_l6wm: 30 passed; not applicable: antenna, rebuilt, faults, record
    setup +100.1 ps (SS), hold +7.8 ps (FF), drop 1.11% (7.741 mV), power 114.0 mW

The own steps were run again at commit 986bb8c on the same layouts into
``build/l6wm/own_v2`` (same make targets as the full run): scan at both
levels, four-state, flat timing, lane gates, hand-off, full-scale (10
mutants), clock gates (11 mutants), transactions, memory schedule and
address-map mutants passed. The targets missed the two ``clk`` arrivals
again, and the broken inputs caught 9 of 10 cases, the tenth (``clk`` 6 ps
late at SS) not judged because its target is already missed.

Runs R30 to R36 are ``make layouts-1.0`` to ``make layouts-1.6`` at 8
threads in a checkout of commit 634f900 (with the ``layouts-1.6`` target,
committed in 3b9eb3a) and an empty build folder, between 15:02 and 15:19:
each ended ``layout-digest: 4 of 4 equal, 0 differences or gaps``.

Run V3
------

Run V3 is ``make signoff VARIANT=l6wm`` with ``--record`` at commit 4318e0a,
8 threads, after the clock trunk of run C8 (``runs/wide_memory_f1.rst``).
The layout step built the top again from its clock tree and release 1.6's
tile again from its clock tree (the tree script had changed), both to the
same files as the trials, in 209 s; the whole run took 45 minutes. Its
summary::

    layout                  PASS  exit 0 after 209 s; flow's final timing: lane_tile SS setup 14.2 hold 22.2 ps, lane_tile FF setup 178.9 hold 6.1 ps, aerial_engine SS setup 60.0 hold 32.3 ps, aerial_engine FF setup 231.8 hold 7.6 ps
    feed-points             PASS  exit 0 after 4 s
    signoff-lane_tile       PASS  SIGNOFF PASS lane_tile_l6lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record (6 n/a, 28 pass); setup +21.2 ps, hold +5.3 ps, drop 0.32%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine   PASS  SIGNOFF PASS aerial_engine_l6wm: 30 passed; not applicable: antenna, rebuilt, faults, record (4 n/a, 30 pass); setup +71.6 ps, hold +7.8 ps, drop 1.15%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile          PASS  exit 0 after 13 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine      PASS  exit 0 after 11 s; 9 chains shifted in order, 0 failed
    four-state              PASS  exit 0 after 3 s; passed on rtl and netlist
    flat-timing             PASS  exit 0 after 25 s; setup at SS +14.2 ps (loops from +62.9 ps), hold at SS +22.2 ps (loops from +121.0 ps), hold at FF +6.1 ps (loops from +52.3 ps)
    targets                 PASS  exit 0 after 27 s; 23 met, 0 missed
    lane-gates              PASS  exit 0 after 4 s
    handoff                 PASS  exit 0 after 27 s
    full-scale              PASS  exit 0 after 8 s
    power-gates             PASS  exit 0 after 5 s
    transactions            PASS  exit 0 after 7 s
    memory-schedule         PASS  exit 0 after 11 s
    address-map-mutants     PASS  exit 0 after 6 s
    targets-broken-drop-in  PASS  exit 0 after 156 s
    power-breakdown         PASS  exit 0 after 4 s

    summary: 18 passed, 0 failed

Every step passed, with both levels' sign-off and all 23 targets met in one
run: the top at setup +71.6 ps (SS) and hold +7.8 ps (FF), drop 1.15% (8.05
mV), 113.95 mW; the targets at ``clk`` +4.3 and +3.9 ps, ``pclk`` +3.3 and
+0.5 ps; the broken drop-in inputs 10 of 10 caught, the ``clk`` case now
judged. The top's setup at SS fell from V2's +100.1 ps to +71.6 ps on the
same netlist with another tree and the repairs that followed it, and hold at
FF is unchanged. The drop estimate on the clock tree (run D1) joined the
run's own steps at commit 7d7d57d, after V3.

Runs V4 and V5: the release
---------------------------

Run V4 is ``make signoff VARIANT=l6wm SIGNOFF_FLAGS=--release`` on a fresh
clone of commit 7d7d57d, with ``build/`` linked to an empty folder and an
empty ``HOME``, 8 threads. It built V3's layouts again to the same DEF and
GDS, and every step passed but the top's sign-off, which failed its
``record`` check: V3's figures had been written to ``runs/signoff.csv`` in
the working tree but not committed, so the clone held V2's, and V3's setup
(+71.6 ps) lay beyond 2% of V2's (+100.1 ps). Commit 78539e3 commits V3's
rows.

Run V5 is the same command on a fresh clone of commit 09bfe52, again with an
empty build folder and ``HOME``, in 50 minutes. Its summary::

    layout                  PASS  exit 0 after 219 s; flow's final timing: lane_tile SS setup 14.2 hold 22.2 ps, lane_tile FF setup 178.9 hold 6.1 ps, aerial_engine SS setup 60.0 hold 32.3 ps, aerial_engine FF setup 231.8 hold 7.6 ps
    feed-points             PASS  exit 0 after 4 s
    signoff-lane_tile       PASS  SIGNOFF PASS lane_tile_l6lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults (5 n/a, 29 pass); setup +21.2 ps, hold +5.3 ps, drop 0.32%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine   PASS  SIGNOFF PASS aerial_engine_l6wm: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +71.6 ps, hold +7.8 ps, drop 1.15%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile          PASS  exit 0 after 10 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine      PASS  exit 0 after 9 s; 9 chains shifted in order, 0 failed
    four-state              PASS  exit 0 after 3 s; passed on rtl and netlist
    flat-timing             PASS  exit 0 after 24 s; setup at SS +14.2 ps (loops from +62.9 ps), hold at SS +22.2 ps (loops from +121.0 ps), hold at FF +6.1 ps (loops from +52.3 ps)
    targets                 PASS  exit 0 after 24 s; 23 met, 0 missed
    lane-gates              PASS  exit 0 after 5 s
    handoff                 PASS  exit 0 after 26 s
    full-scale              PASS  exit 0 after 8 s
    power-gates             PASS  exit 0 after 5 s
    transactions            PASS  exit 0 after 6 s
    memory-schedule         PASS  exit 0 after 9 s
    address-map-mutants     PASS  exit 0 after 5 s
    targets-broken-drop-in  PASS  exit 0 after 157 s
    power-breakdown         PASS  exit 0 after 4 s
    cts-drop                PASS  exit 0 after 5 s
    cts-drop-broken         PASS  exit 0 after 3 s

    summary: 20 passed, 0 failed

Both levels pass with the release bars, and the layouts equal V3's
(``runs/release_1.7_layouts.txt``, 4 of 4). Release 1.7 is commit 09bfe52.

Runs R37 to R44 are ``make layouts-1.0`` to ``make layouts-1.7`` in V5's
clone after V5, between 19:43 and 19:56: each ended ``layout-digest: 4 of 4
equal, 0 differences or gaps``, in 164, 79, 53, 153, 145, 59, 73 and 18 s
(1.6's and 1.7's files were already built by V5).

