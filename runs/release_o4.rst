Release 1.5: sign-off O2, release run O4 and the rebuilds R18 to R22
====================================================================

O2 is ``make signoff VARIANT=1g25m1`` at commit ce429f0 in the working tree,
whose ``build/`` held release 1.4's layouts with their DEF and GDS equal to
``runs/release_1.4_layouts.txt`` (``make layouts-1.4``). It signed off release
1.4's tile on its own configuration and release 1.5's top on
``signoff/aerial_engine_1g25m1.toml`` with ``--record``, which wrote the
top's rows in ``runs/signoff.csv`` (commit 3085882), and ran every own check
on the same layouts. O4 is ``make signoff VARIANT=1g25m1
SIGNOFF_FLAGS=--release`` on a fresh clone of commit adba62a with ``build/``
linked to an empty cache folder. It built releases 1.1 to 1.4 as far as 1.5
needs them (1.3's routed levels for the pin order, 1.4's routed levels as the
change's start), made the change, and signed off both levels with the
release bars, which compare the main figures with O2's rows in ``record``.

The sign-off of O2
------------------

Its summary, ``build/1g25m1/signoff_run/summary.txt``, as printed by the
summary script of commit 3085882 on O2's folder (the script of ce429f0 failed
two steps on lines that it could not read, the metal stage's log in place of
the finish stage's and the targets' used-spare line; the steps themselves had
passed):

::

    layout                 PASS  exit 0 after 10 s; flow's final timing: lane_tile SS setup 16.3 hold 16.1 ps, lane_tile FF setup 143.0 hold 5.9 ps, aerial_engine SS setup 26.8 hold 41.6 ps, aerial_engine FF setup 169.5 hold 11.0 ps
    feed-points            PASS  exit 0 after 10 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_1g25sp: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record (7 n/a, 27 pass); setup +20.9 ps, hold +5.1 ps, drop 0.37%, mutants 93.3%, control mutants 95.0%, die 11,002 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_1g25m1: 30 passed; not applicable: antenna, rebuilt, faults, record (4 n/a, 30 pass); setup +32.7 ps, hold +10.2 ps, drop 1.73%, mutants 100.0%, control mutants 95.0%, die 146,092 um2
    scan-lane_tile         PASS  exit 0 after 17 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 22 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 15 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 13 s; setup at SS +1.9 ps (loops from +43.9 ps), hold at SS +16.1 ps (loops from +120.4 ps), hold at FF +5.9 ps (loops from +51.7 ps)
    targets                PASS  exit 0 after 62 s; 31 met, 0 missed
    lane-gates             PASS  exit 0 after 13 s
    handoff                PASS  exit 0 after 1 s
    full-scale             PASS  exit 0 after 23 s
    revision               PASS  exit 0 after 16 s
    output-held            PASS  exit 0 after 14 s
    targets-broken-eco     PASS  exit 0 after 196 s

    summary: 15 passed, 0 failed

The steps that took a second or a few had their outputs from runs of the same
inputs earlier in the tree (make rebuilds by content); O4 made them all from
an empty folder. ``record`` was not compared in O2, which wrote the rows.

What the top's sign-off shows
-----------------------------

* ``frozen`` with ``keep = ["base_layers"]`` against 1.4's routed top:
  0 cells added, removed, moved or resized, 31 nets rerouted.
* ``equiv`` and ``rtl``: the layout's netlist equals the synthesized patched
  RTL and the RTL itself, with the four spare flops paired under the ECO's
  names and no ``[[retimed]]`` entry.
* ``crossings``: the output-held sample from spine group 15's flop is one of
  the listed synchroniser crossings.
* ``slack``: setup +32.7 ps at SS, on ``m_axis_tready`` into the output
  FIFO's data, +36.6 ps in 1.4's sign-off report; hold +10.2 ps at FF. The
  crossing from group 15's flop to the APB group's first flop has +306.5 ps
  against its 800 ps bound.
* ``bench`` and ``gatesim``: every run, the ``output_held`` run among them,
  on the RTL and on the synthesized and routed netlists.

Flat timing, run OF2
--------------------

::

    == summary at SS, parasitics: tile extracted, top extracted; clocks propagated
    worst setup slack 1.9 ps, total negative 0.0 ps
    worst hold slack 16.1 ps, total negative 0.0 ps
    96 accumulator loops in 8 tiles, 0 faults
    u_tile0          43.9 gen_lane[1].lane_pipeline.accumulator_re        120.4 gen_lane[2].lane_pipeline.accumulator_im
    == summary at FF, parasitics: tile extracted, top extracted; clocks propagated
    worst hold slack 5.9 ps, total negative 0.0 ps
    96 accumulator loops in 8 tiles, 0 faults

Against 1.4 (run HF2) only the worst setup path moved, from +6.2 to +1.9 ps,
on the same path from ``m_axis_tready`` into the output FIFO's data: the
buffered ready now also reaches group 20's NOR2. The survey N1 predicted
+1.7 ps from placement estimates.

The change's targets
--------------------

``make VARIANT=1g25m1 targets`` in O2, the change's lines:

::

    PASS  top spare inputs tied: 699 inputs on the ties of 24 groups, 17 used cells left out, no other pin on a tie net
    PASS  top revision bits on their ties: 8 bits, each on one tie with the other unloaded, metal revision 0x01 from the ties as expected
    PASS  frozen cells: 0 added, 0 removed, 0 moved, 0 resized (sign-off's frozen check passed)
    PASS  nets rerouted: 31 by sign-off, 31 edited in build/1g25m1/aerial_engine/reports/metal_eco_nets.txt (at most 33, an allowance of 2)
    PASS  spares used as listed: 17 in use in 24 groups, 17 listed
    PASS  unused spares tied: 391 spare cells free, every input of them on its group's tie
    PASS  crossing slack: 307.0 ps against a 800 ps maximum delay (bound 800 ps), arrival 445.4 ps at SS, worst of 1
    PASS  mask layers changed: 13 layers (M1 19/0, M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0, V6 65/0, M7 70/0), compared in 32.3 s

``make VARIANT=1g25m1 targets-broken-eco`` caught 13 of 13 broken inputs, a
base layer (Active) among them:

::

    targets-broken-eco: case 12, a library cell's active layer moved: FAIL  mask layers changed: 14 layers (Active 11/0, M1 19/0, ...), 1 not metal or via: 11/0 Active drawing
    targets-broken-eco: 13 of 13 cases caught

The first release run, O3
-------------------------

O3 was the same release run on a fresh clone of commit b0b7a4a. Its layout
step and every own check but two passed, and ``make layouts-1.0`` to
``make layouts-1.4`` in its clone each ended "4 of 4 equal". ``targets`` and
``targets-broken-eco`` failed:

::

    FAIL  mask layers: the comparison did not run, RuntimeError: Unable to open file: .../1g25sp/aerial_engine//final.gds (errno=2) in Layout.read

Release 1.5's layout step needs 1.4's routed top as a database, not its GDS,
and the mask-layer comparison did not name the GDS as a prerequisite, so on
an empty folder nothing had written it. The working tree had it from earlier
builds, which hid the gap. Commit adba62a makes it a prerequisite of both
steps; O3 was stopped during the tile's sign-off, and O4 ran from scratch.

The release run O4
------------------

O4's sign-offs ended ``SIGNOFF PASS lane_tile_1g25sp: 28 passed; not
applicable: macros, antenna, rebuilt, levels, goals, faults`` and
``SIGNOFF PASS aerial_engine_1g25m1: 31 passed; not applicable: antenna,
rebuilt, faults``, with ``record`` passing against O2's rows and nothing on a
pending list, and every own step exited 0. Its summary, as printed by the
summary script of adba62a, failed one step: ``targets`` (31 met, 0 missed)
printed two lines of the GDS merge that the new prerequisite ran, which the
script could not read (``unparsed line: 'gds: aerial_engine'``). The script
now reads such lines; run again on O4's folder it gives, for the same steps
and logs:

::

    # Sign-off run of commit adba62a509af8fe9678e2f9569dba8a71c5929b5

    layout                 PASS  exit 0 after 622 s; flow's final timing: lane_tile SS setup 16.3 hold 16.1 ps, lane_tile FF setup 143.0 hold 5.9 ps, aerial_engine SS setup 26.8 hold 41.6 ps, aerial_engine FF setup 169.5 hold 11.0 ps
    feed-points            PASS  exit 0 after 11 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_1g25sp: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults (6 n/a, 28 pass); setup +20.9 ps, hold +5.1 ps, drop 0.37%, mutants 93.3%, control mutants 95.0%, die 11,002 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_1g25m1: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +32.7 ps, hold +10.2 ps, drop 1.73%, mutants 100.0%, control mutants 95.0%, die 146,092 um2
    scan-lane_tile         PASS  exit 0 after 20 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 24 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 18 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 77 s; setup at SS +1.9 ps (loops from +43.9 ps), hold at SS +16.1 ps (loops from +120.4 ps), hold at FF +5.9 ps (loops from +51.7 ps)
    targets                PASS  exit 0 after 211 s; 31 met, 0 missed
    lane-gates             PASS  exit 0 after 12 s
    handoff                PASS  exit 0 after 56 s
    full-scale             PASS  exit 0 after 20 s
    revision               PASS  exit 0 after 17 s
    output-held            PASS  exit 0 after 14 s
    targets-broken-eco     PASS  exit 0 after 183 s

    summary: 15 passed, 0 failed

So O4 is not one clean run end to end: its sign-offs and checks all passed,
but its own summary failed on a parser gap, mended after the run and not
rerun from scratch. ``make layouts-1.0`` to ``make layouts-1.4`` in O4's clone
(runs R18 to R22) each ended "4 of 4 equal, 0 differences or gaps".

CI
--

``make ci`` on a fresh clone of commit ce429f0 with an empty ``HOME``, as
``.ci/run`` calls it, while O2's top sign-off ran on the same machine (load
average about 19): 21 of 21 steps passed in 1,930 s.

::

    ci: bench-1g25m1 passed in 1681 s, 2992 s of CPU (lane 1g25m1), log in build/ci/bench-1g25m1.log
    ci: output-held-mutants-1g25m1 passed in 20 s, 30 s of CPU (lane 1g25m1), log in build/ci/output-held-mutants-1g25m1.log
    ci: total 1923 s
    ci: 21 passed, 0 failed

O4's top DEF and GDS equal O2's byte for byte (the GDS with its header
dates set to zero, ``scripts/layout_digest.py``), and its tile is 1.4's, equal
to H2's digests. The digests of both levels are in
``runs/release_1.5_layouts.txt`` for a later rebuild to compare with.

What was not checked: CI's time on an otherwise idle machine at the final
commit.
