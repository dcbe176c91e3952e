Release run G5, release 1.3, and the rebuilds R11 to R13
========================================================

G5 is ``make signoff VARIANT=1g25 SIGNOFF_FLAGS=--release`` on a fresh clone
of commit c2fbbf2, with ``build/`` linked to an empty cache folder. It built
release 1.1's tile and release 1.2's routed top from the committed files
through makes of ``VARIANT=l6`` and ``VARIANT=l6eco``, then the speed grade's
patched sources, both levels at 800 ps with the top's pins taken from 1.2's
routed top, and signed off both levels with the release bars, which also
compare the main figures with the rows that run G4 recorded in
``runs/signoff.csv``. G5's DEF and GDS at both levels are byte for byte those
of G4 (``scripts/layout_digest.py`` against G4's files, 4 of 4 equal), and
every sign-off figure equals G4's, so the analysis of ``speed_grade_g4.rst``
holds for G5.

The run's summary, ``build/1g25/signoff_run/summary.txt``, as printed:

::

    # Sign-off run of commit c2fbbf271cc16ca423230e5eae75dd47572622c5
    
    layout                 PASS  exit 0 after 215 s; flow's final timing: lane_tile SS setup 15.5 hold 16.8 ps, lane_tile FF setup 147.3 hold 5.8 ps, aerial_engine SS setup 27.7 hold 40.3 ps, aerial_engine FF setup 154.5 hold 11.2 ps
    feed-points            PASS  exit 0 after 2 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_1g25: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults (6 n/a, 28 pass); setup +19.0 ps, hold +5.9 ps, drop 0.36%, mutants 93.3%, control mutants 95.0%, die 11,016 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_1g25: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +26.7 ps, hold +11.4 ps, drop 1.74%, mutants 100.0%, control mutants 95.0%, die 146,092 um2
    scan-lane_tile         PASS  exit 0 after 12 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 9 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 2 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 21 s; setup at SS +6.2 ps (loops from +52.9 ps), hold at SS +16.8 ps (loops from +120.9 ps), hold at FF +5.8 ps (loops from +51.7 ps)
    targets                PASS  exit 0 after 6 s; 12 met, 0 missed
    lane-gates             PASS  exit 0 after 5 s
    handoff                PASS  exit 0 after 24 s
    full-scale             PASS  exit 0 after 11 s
    
    summary: 12 passed, 0 failed

Both sign-off runs end in ``SIGNOFF PASS`` with nothing on a pending list
(``signoff_g5.rst`` has their console output). The top's ``levels`` check
read the tile's run, ``frozen`` found 0 changes of pin order at both levels,
and ``record`` passed at both.

Flat timing, run GF5
--------------------

The flat timing of G5 (``make flat-timing`` in the run, the flow's
extraction) lists all 96 loops, with no exception over any of them:

::

    == summary at SS, parasitics: tile extracted, top extracted; clocks propagated
    worst setup slack 6.2 ps, total negative 0.0 ps
    worst hold slack 16.8 ps, total negative 0.0 ps
    96 accumulator loops in 8 tiles, 0 faults
    tile         setup ps worst accumulator                             hold ps worst accumulator                       
    u_tile0          52.9 gen_lane[1].lane_pipeline.accumulator_im        121.0 gen_lane[5].lane_pipeline.accumulator_im
    == summary at FF, parasitics: tile extracted, top extracted; clocks propagated
    worst hold slack 5.8 ps, total negative 0.0 ps
    96 accumulator loops in 8 tiles, 0 faults
    tile          hold ps worst accumulator                       
    u_tile0          51.7 gen_lane[5].lane_pipeline.accumulator_im

Every tile reads the same loop figures to 0.1 ps. The worst flat setup path
is ``m_axis_tready`` into ``u_error_flags.flags[6]``, as at sign-off.

Own checks
----------

::

    targets: tile from build/1g25/lane_tile/final.def
    targets: top from build/1g25/aerial_engine/final.def
    PASS  tile abstract size: 86.076 x 127.980 um
    PASS  tile cells of a known flavour: 38616 cells
    PASS  tile SLVT share: 9.9% of 38616 cells (at most 32%), RVT 30078, LVT 4711, SLVT 3827
    PASS  top cells of a known flavour: 15655 cells
    PASS  top SLVT share: 11.6% of 15655 cells (at most 32%), RVT 12692, LVT 1145, SLVT 1818
    PASS  engine SLVT share: 10.0% of 324583 cells in the top and 8 tiles (at most 32%)
    PASS  tile cell sizes known: 0 masters without a LEF size
    PASS  tile utilization: 57.5% of 83.916 x 125.820 um (target 58 +- 2)
    PASS  tiles placed at the top: 8 of 8
    PASS  tile rows: 2 rows of 4 and 4 tiles
    PASS  tile channels between columns: 7.956 to 8.004 um in 6 channels (at most 12.0 um)
    PASS  tile channels between rows: 12.000 to 12.000 um in 1 channels (at most 12.0 um)
    targets: all met
    scan-lane_tile.log:scan-shift [   8.7 s] 4 passed, 0 failed
    scan-aerial_engine.log:scan-shift [   4.7 s] 9 passed, 0 failed
    lane-gates.log:lane-gates: all checks passed, 2 runs on the RTL and 4 mutants caught
    full-scale.log:full-scale: all checks passed, the RTL passed and 10 mutants were caught
    four-state.log:four-state: passed, every control output known for 64 core cycles
    four-state.log:four-state: passed, every control output known for 64 core cycles
    handoff check: path into the engine through engine/s_axis_tvalid   setup slack    443.7 ps, hold slack    238.3 ps
    handoff check: path out  the engine through engine/m_axis_tvalid   setup slack    635.1 ps, hold slack    143.5 ps
    handoff check: passed

Rebuilds of the earlier releases, runs R11 to R13
-------------------------------------------------

In the same clone, after G5, ``make layouts-1.0`` (R11), ``make layouts-1.1``
(R12) and ``make layouts-1.2`` (R13) each rebuilt a release's two levels at
8 threads and compared their DEF and GDS with the digests of its commit
(``runs/release_1.0_layouts.txt``, ``runs/release_1.1_layouts.txt`` and
``runs/release_1.2_layouts.txt``). Release 1.2's digests come from run R10, a
fresh build of commit 5c55bf8 by ``make VARIANT=l6eco route-lane_tile
gds-lane_tile views-lane_tile route-aerial_engine gds-aerial_engine
PNR_THREADS=8``; its tile's digests equal those of 1.1's tile. Each ended:

::

    layout-digest: 4 of 4 equal, 0 differences or gaps

So the changes for the speed grade, the constraints folder that every stage
now reads and the held pins in the floorplan, leave the layouts of releases
1.0, 1.1 and 1.2 as their commits build them.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of c2fbbf2 with an empty ``HOME``, beside G5,
ended ``ci: 15 passed, 0 failed`` in about 29 minutes. The speed grade's
steps took 390 s (``bench-1g25``), 93 s (``early-lane_tile-1g25``) and 41 s
(``early-aerial_engine-1g25``).
