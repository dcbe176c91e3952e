Release run H2, release 1.4, and the rebuilds R14 to R17
========================================================

H2 is ``make signoff VARIANT=1g25sp SIGNOFF_FLAGS=--release`` on a fresh
clone of commit 5cb3e4e, with ``build/`` linked to an empty cache folder, on
a machine that had built nothing of the project before. It built release
1.2's sources, release 1.3's routed levels (whose pins the top's floorplan
reads and sign-off's ``frozen`` check compares with), release 1.4's patched
sources and both of its levels at 800 ps and 8 threads, and signed off both
levels with the release bars, which also compare the main figures with the
rows that run H1 recorded in ``runs/signoff.csv``. ``record`` passed at both
levels, and every sign-off figure in the summary below equals H1's. H1's
layout files were on a machine that was later replaced, so H2's DEF and GDS
were not compared with H1's byte for byte; their digests are in
``runs/release_1.4_layouts.txt`` for a later rebuild to compare with.

The run's summary, ``build/1g25sp/signoff_run/summary.txt``, as printed:

::

    # Sign-off run of commit 5cb3e4e41e933248ca9ca909d66db27dab063a27
    
    layout                 PASS  exit 0 after 605 s; flow's final timing: lane_tile SS setup 16.3 hold 16.1 ps, lane_tile FF setup 143.0 hold 5.9 ps, aerial_engine SS setup 31.8 hold 41.6 ps, aerial_engine FF setup 169.2 hold 11.1 ps
    feed-points            PASS  exit 0 after 3 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_1g25sp: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults (6 n/a, 28 pass); setup +20.9 ps, hold +5.1 ps, drop 0.37%, mutants 93.3%, control mutants 95.0%, die 11,002 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_1g25sp: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +35.6 ps, hold +10.2 ps, drop 1.73%, mutants 100.0%, control mutants 95.0%, die 146,092 um2
    scan-lane_tile         PASS  exit 0 after 18 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 15 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 4 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 45 s; setup at SS +6.2 ps (loops from +43.9 ps), hold at SS +16.1 ps (loops from +120.4 ps), hold at FF +5.9 ps (loops from +51.7 ps)
    targets                PASS  exit 0 after 11 s; 25 met, 0 missed
    lane-gates             PASS  exit 0 after 10 s
    handoff                PASS  exit 0 after 54 s
    full-scale             PASS  exit 0 after 14 s
    revision               PASS  exit 0 after 14 s
    targets-broken         PASS  exit 0 after 94 s
    
    summary: 14 passed, 0 failed

Both sign-off runs end in ``SIGNOFF PASS`` with nothing on a pending list
(``signoff_h2.rst`` has their console output). The top's ``levels`` check
read the tile's run, ``frozen`` (``pin_order``) passed at both levels
against release 1.3's routed tile and top, and ``record`` passed at both.

Flat timing, run HF2
--------------------

The flat timing of H2 (``make flat-timing`` in the run, the flow's
extraction) lists all 96 loops, with no exception over any of them:

::

    == summary at SS, parasitics: tile extracted, top extracted; clocks propagated
    worst setup slack 6.2 ps, total negative 0.0 ps
    worst hold slack 16.1 ps, total negative 0.0 ps
    96 accumulator loops in 8 tiles, 0 faults
    tile         setup ps worst accumulator                             hold ps worst accumulator                       
    u_tile0          43.9 gen_lane[1].lane_pipeline.accumulator_re        120.4 gen_lane[2].lane_pipeline.accumulator_im
    == summary at FF, parasitics: tile extracted, top extracted; clocks propagated
    worst hold slack 5.9 ps, total negative 0.0 ps
    96 accumulator loops in 8 tiles, 0 faults
    tile          hold ps worst accumulator                       
    u_tile0          51.7 gen_lane[5].lane_pipeline.accumulator_re

Every tile reads the same loop figures to 0.1 ps (the summary's
other seven tile rows are not copied here).

Own checks
----------

::

    targets: tile from build/1g25sp/lane_tile/final.def
    targets: top from build/1g25sp/aerial_engine/final.def
    PASS  tile abstract size: 85.968 x 127.980 um
    PASS  tile cells of a known flavour: 38560 cells
    PASS  tile SLVT share: 9.6% of 38560 cells (at most 32%), RVT 30467, LVT 4397, SLVT 3696
    PASS  top cells of a known flavour: 16269 cells
    PASS  top SLVT share: 12.2% of 16269 cells (at most 32%), RVT 13097, LVT 1194, SLVT 1978
    PASS  engine SLVT share: 9.7% of 324749 cells in the top and 8 tiles (at most 32%)
    PASS  tile cell sizes known: 0 masters without a LEF size
    PASS  tile utilization: 57.6% of 83.808 x 125.820 um (target 58 +- 2)
    PASS  tiles placed at the top: 8 of 8
    PASS  tile rows: 2 rows of 4 and 4 tiles
    PASS  tile channels between columns: 7.968 to 8.016 um in 6 channels (at most 12.0 um)
    PASS  tile channels between rows: 12.000 to 12.000 um in 1 channels (at most 12.0 um)
    PASS  tile nets read: 40541 nets, 154211 instance pins
    PASS  tile spare groups: 12 found, 12 expected
    PASS  tile spare cells: 204 cells, 17 expected in each of 12 groups, every group complete
    PASS  tile spare inputs tied: 360 inputs on the ties of 12 groups, no other pin on a tie net
    PASS  tile spare reach: 21.0 um at most (limit 30 um) from 38356 cells, spare cells left out, to the nearest of 12 group centroids, worst _62157_ (INVx1_ASAP7_75t_R) at (84.267, 95.715) to g_spare[11].u_spare at (70.187, 111.280)
    PASS  top nets read: 17369 nets, 61911 instance pins
    PASS  top spare groups: 24 found, 24 expected
    PASS  top spare cells: 408 cells, 17 expected in each of 24 groups, every group complete
    PASS  top spare inputs tied: 720 inputs on the ties of 24 groups, no other pin on a tie net
    PASS  top spare reach: 41.3 um at most (limit 50 um) from 15861 cells, spare cells left out, to the nearest of 24 group centroids, worst load_slew3828 (BUFx2_ASAP7_75t_R) at (69.255, 227.475) to u_spare_apb at (35.357, 251.140)
    PASS  top revision tie pairs: 8 of 8 pairs complete
    PASS  top revision ties side by side: each pair on one row, centres at most 0.162 um apart (limit 3 um)
    PASS  top revision bits on their ties: 8 bits, each on one tie with the other unloaded, metal revision 0x00 from the ties
    targets: all met
    scan-shift [   1.8 s] 4 chains traced, 0 faults
    scan-shift [  13.0 s] 4 passed, 0 failed
    scan-shift [   0.4 s] 9 chains traced, 0 faults
    scan-shift [   9.1 s] 9 passed, 0 failed
    lane-gates: all checks passed, 2 runs on the RTL and 4 mutants caught
    full-scale: all checks passed, the RTL passed and 10 mutants were caught
    revision: all checks passed, the RTL and the metal trial passed and 12 mutants were caught
    four-state: passed, every control output known for 64 core cycles
    four-state: passed, every control output known for 64 core cycles
    targets-broken: 10 of 10 cases caught
    handoff check: LEF and Liberty pins match the netlist's 366 ports
    handoff check: path into the engine through engine/s_axis_tvalid   setup slack    465.1 ps, hold slack    242.6 ps
    handoff check: path out  the engine through engine/m_axis_tvalid   setup slack    645.5 ps, hold slack    134.1 ps
    handoff check: passed

Rebuilds of the earlier releases, runs R14 to R17
-------------------------------------------------

In the same clone, beside H2's sign-off of the top, ``make layouts-1.0``
(R14), ``make layouts-1.1`` (R15), ``make layouts-1.2`` (R16) and ``make
layouts-1.3`` (R17) each rebuilt a release's two levels at 8 threads and
compared their DEF and GDS with the digests of its commit
(``runs/release_1.0_layouts.txt`` to ``runs/release_1.3_layouts.txt``; 1.3's
from run G5, a fresh build of commit c2fbbf2). Each ended:

::

    layout-digest: 4 of 4 equal, 0 differences or gaps

So release 1.4's changes to the make files and the floorplan, the spare
groups, the ties, the held pins read from a database and the metal-only
stage, leave the layouts of releases 1.0 to 1.3 as their commits build them.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of 5cb3e4e with an empty ``HOME``, started
beside H2 (whose layouts, sign-offs and R14 to R17 ran at the same time),
ended ``ci: 18 passed, 0 failed`` in 2,545 s. Run alone on a fresh clone of
6281b20 (the same make files) it took 2,803 s, 47 minutes: the four bench
steps took 379 s, 424 s, 535 s and 649 s (``bench-1g25sp``), most of it in
the mutants, and the steps that place the tile took about twice G5's time on
the earlier machine (``early-lane_tile-1g25`` 180 s against 93 s).
Commit 72b5d00 gives the sign-off command's simulations in CI 14 jobs in
place of 8; on a fresh clone of it, alone, CI ended ``ci: 18 passed, 0
failed`` in 2,512 s, 42 minutes, with the bench steps at 331 s, 374 s,
462 s and 485 s. That is more than the 30 minutes of release 1.3's CI and
the 20 aimed at.
