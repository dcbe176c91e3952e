Release run E4, release 1.2, the stopped run E2, the failed run E3, and the rebuilds R6 to R9
=============================================================================================

E4 is ``make signoff VARIANT=l6eco SIGNOFF_FLAGS=--release`` on a fresh clone
of commit 5c55bf8, with ``build/`` linked to an empty cache folder. It built
1.1's tile and routed top from the committed files through a make of
``VARIANT=l6``, then the patched sources, the resynthesized top and the ECO,
and signed off both levels with the release bars, which also compare the main
figures with ``runs/signoff.csv`` as runs D1 (tile) and E1 (top) recorded
them. E4's ECO'd DEF, flat timing summary and clock reports are byte for byte
those of E1, and every sign-off figure equals E1's, so the analysis of
``eco_e1.rst`` holds for E4.

Two earlier release runs did not count:

- E2 ran on commit fae9394 in a clone whose parent folder holds no copy of
  the specification's lock, so the sign-off command's ``lock`` check was not
  applicable (``there is no ../shared/lock, so nothing was compared``). It
  was stopped during the top's sign-off and run again in another folder.
- E3 ran on the same commit where ``lock`` passed, and its top failed four
  checks:

  ::

      ERROR gatesim      12 of 13 items passed, 232 s
              error synth/build: files.synth: there is no file build/l6eco/aerial_engine/1_synth.v
      FAIL  record       15 of 16 items passed, 0 s
              fail measured: 1 recorded figures were not measured: synth_cells
      SIGNOFF FAIL aerial_engine_l6_eco (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: antenna, rebuilt, faults

  No target of the full run built the resynthesized patched top, which
  sign-off proves the ECO'd layout equal to; E1 had found it from an earlier
  synthesis in the working folder. Commit 5c55bf8 makes
  ``route-aerial_engine`` build it for ``VARIANT=l6eco``, and E4 ran on that
  commit. Every other check of E3, and all its own checks, passed.

The run's summary, ``build/l6eco/signoff_run/summary.txt``, as printed:

::

    # Sign-off run of commit 5c55bf8799fa604432617b4cc0fef9ce62a70bce
    
    layout                 PASS  exit 0 after 150 s; flow's final timing: lane_tile SS setup 20.3 hold 20.0 ps, lane_tile FF setup 172.9 hold 7.5 ps, aerial_engine SS setup 38.4 hold 36.8 ps, aerial_engine FF setup 233.1 hold 11.9 ps
    feed-points            PASS  exit 0 after 2 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_l6: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults (7 n/a, 27 pass); setup +26.6 ps, hold +7.2 ps, drop 0.28%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_l6_eco: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +48.2 ps, hold +11.3 ps, drop 1.48%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile         PASS  exit 0 after 12 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 8 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 3 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 23 s; setup at SS +15.3 ps (loops from +30.2 ps), hold at SS +20.0 ps (loops from +119.5 ps), hold at FF +7.5 ps (loops from +54.9 ps)
    targets                PASS  exit 0 after 5 s; 11 met, 0 missed
    lane-gates             PASS  exit 0 after 5 s
    handoff                PASS  exit 0 after 20 s
    full-scale             PASS  exit 0 after 8 s
    
    summary: 12 passed, 0 failed

The verdict lines of the sign-off command:

::

    SIGNOFF PASS lane_tile_l6: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS aerial_engine_l6_eco: 31 passed; not applicable: antenna, rebuilt, faults

The console output of both is in ``signoff_e4.rst``. At the top ``frozen``
passed with the four new registers as the only allowed changes, ``equiv`` and
``rtl`` passed against the resynthesized patched top and the patched RTL,
``levels`` read the tile's run, ``goals`` passed (256 cycles a source point,
48 pixels a pass) and ``record`` passed 17 of 17 items. The committed feed
points (``signoff/aerial_engine_l6.sources.toml``) equal those written from
E4's ECO'd top, since the ECO left the grid as it was.

Flat timing EF4 equals DF2 and EF1: +15.3 ps of setup at SS, +20.0 ps of hold
at SS and +7.5 ps at FF, 96 loops with no fault and no exception.

Hand-off views
--------------

``make VARIANT=l6eco handoff`` wrote these files into ``build/l6eco/handoff/``,
from 1.1's tile and E4's ECO'd top, as listed in its manifest (commit 5c55bf8,
not dirty):

===========================  ============
file                                bytes
===========================  ============
``lane_tile.gds``              43,646,288
``aerial_engine.gds``          76,441,394
``lane_tile.v``                 4,673,698
``aerial_engine.v``             1,872,512
``aerial_engine_power.v``       2,342,774
``lane_tile_ss.spef``          34,140,476
``lane_tile_ff.spef``          34,140,476
``aerial_engine_ss.spef``      21,913,430
``aerial_engine_ff.spef``      21,913,430
``lane_tile_func.sdc``             42,505
``lane_tile_shift.sdc``            42,633
``aerial_engine_func.sdc``        114,854
``aerial_engine_shift.sdc``       115,136
``aerial_engine.lef``              67,777
``aerial_engine_ss.lib``          955,636
``aerial_engine_ff.lib``          935,303
``aerial_engine_tt.lib``          942,468
``lane_tile.lef``                  21,394
``lane_tile_ss.lib``              334,061
``lane_tile_ff.lib``              334,745
``lane_tile_tt.lib``              331,277
===========================  ============

The tile's files are those of release 1.1. The consumer check in the same run:

::

    handoff check: reading build/l6eco/handoff/aerial_engine.lef, build/l6eco/handoff/aerial_engine_ss.lib and build/l6eco/handoff/aerial_engine.v
    handoff check: netlist   366 pins: 192 input, 174 output, 0 inout
    handoff check: LEF       366 pins: 192 input, 174 output, 0 inout
    handoff check: Liberty   366 pins: 192 input, 174 output, 0 inout
    handoff check: LEF and Liberty pins match the netlist's 366 ports
    handoff check: s_axis_tvalid at 0.035 138.576 um in the engine
    handoff check: m_axis_tvalid at 536.178 136.092 um in the engine
    handoff check: path into the engine through engine/s_axis_tvalid   setup slack    481.2 ps, hold slack    281.2 ps
    handoff check: path out  the engine through engine/m_axis_tvalid   setup slack    672.7 ps, hold slack    177.6 ps
    handoff check: passed

Releases 1.0 and 1.1 rebuilt, runs R6 to R9
-------------------------------------------

After E3, ``make layouts-1.0`` (R6) and ``make layouts-1.1`` (R7) in E3's
clone, and after E4 the same two targets (R8, R9) in E4's clone, built both
levels of each earlier release from the committed files and compared their
DEF and GDS with the digests of a fresh build of its commit
(``runs/release_1.0_layouts.txt`` for 4f503c3, ``runs/release_1.1_layouts.txt``
for fa05856, the latter from run D2). Each of the four runs ended with
``layout-digest: 4 of 4 equal, 0 differences or gaps``.
