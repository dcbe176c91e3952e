Release run R4, release 1.0
===========================

R4 is ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
4f503c3, with ``build/`` linked to an empty cache folder. The sign-off command
ran with its release bars at both levels, which also compare the main figures
with ``runs/signoff.csv`` as R3 recorded it. The layouts' DEF files are byte
for byte those of R3 and R2, so every layout figure of R3 holds for R4.

The run's summary, ``build/signoff_run/summary.txt``, as printed:

::

    # Sign-off run of commit 4f503c3576a3f3e7d3e66e822b228b896e97e2d9

    layout                 PASS  exit 0 after 132 s; flow's final timing: lane_tile SS setup 18.0 hold 24.0 ps, lane_tile FF setup 182.7 hold 6.9 ps, aerial_engine SS setup 90.9 hold 20.3 ps, aerial_engine FF setup 244.9 hold 2.5 ps
    feed-points            PASS  exit 0 after 0 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (6 n/a, 28 pass); setup +23.5 ps, hold +6.0 ps, drop 0.29%, mutants 96.7%, control mutants 95.0%, die 9,257 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults (4 n/a, 30 pass); setup +101.4 ps, hold +1.9 ps, drop 1.58%, mutants 100.0%, control mutants 95.0%, die 123,674 um2
    scan-lane_tile         PASS  exit 0 after 8 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 6 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 1 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 19 s; setup at SS +12.8 ps (loops from +46.4 ps), hold at SS +20.3 ps (loops from +132.5 ps), hold at FF +2.5 ps (loops from +59.1 ps)
    targets                PASS  exit 0 after 3 s; 11 met, 0 missed
    lane-gates             PASS  exit 0 after 2 s
    handoff                PASS  exit 0 after 19 s

    summary: 11 passed, 0 failed

The verdict lines of the sign-off command:

::

    SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aerial_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The flat timing (F4) and the loop report are those of F3, to the tenth of a
picosecond: +12.8 ps of setup at SS, +20.3 ps of hold at SS and +2.5 ps at FF
for the engine, and in each of ``u_tile0`` to ``u_tile7`` a worst loop of
+46.4 ps of setup at SS, +132.5 ps of hold at SS and +59.1 ps at FF.

Hand-off views
--------------

``make handoff`` wrote these files into ``build/handoff/`` from R4's routed
databases, as listed in its manifest (commit 4f503c3):

===========================  ============
file                                bytes
===========================  ============
``lane_tile.gds``              37,732,092
``aerial_engine.gds``          68,472,350
``lane_tile.v``                 4,008,120
``aerial_engine.v``             1,886,682
``aerial_engine_power.v``       2,361,894
``lane_tile_ss.spef``          29,304,397
``lane_tile_ff.spef``          29,304,397
``aerial_engine_ss.spef``      21,445,551
``aerial_engine_ff.spef``      21,445,551
``lane_tile_func.sdc``             42,505
``lane_tile_shift.sdc``            42,633
``aerial_engine_func.sdc``        114,853
``aerial_engine_shift.sdc``       115,135
``aerial_engine.lef``              67,357
``aerial_engine_ss.lib``          936,363
``aerial_engine_ff.lib``          920,623
``aerial_engine_tt.lib``          925,040
``lane_tile.lef``                  21,271
``lane_tile_ss.lib``              335,193
``lane_tile_ff.lib``              335,335
``lane_tile_tt.lib``              332,156
===========================  ============

The slow and fast SPEF of each level are the same extraction, since the
kit's rules hold one process corner. Every one of the top Liberty's 696
clock-to-output tables is faster at FF than at SS (median ratio 0.60), so no
view carries another corner's delays. The top's LEF has 366 signal pins
(192 inputs, 174 outputs), VDD and VSS with 23 straps on M8 and 46 on M9
each, and obstructions on M1 to M7 over the whole die.

The consumer check in the same run:

::

    handoff check: reading build/handoff/aerial_engine.lef, build/handoff/aerial_engine_ss.lib and build/handoff/aerial_engine.v
    handoff check: netlist   366 pins: 192 input, 174 output, 0 inout
    handoff check: LEF       366 pins: 192 input, 174 output, 0 inout
    handoff check: Liberty   366 pins: 192 input, 174 output, 0 inout
    handoff check: LEF and Liberty pins match the netlist's 366 ports
    handoff check: s_axis_tvalid at 0.035 127.184 um in the engine
    handoff check: m_axis_tvalid at 497.298 125.532 um in the engine
    handoff check: path into the engine through engine/s_axis_tvalid   setup slack    568.1 ps, hold slack    226.2 ps
    handoff check: path out  the engine through engine/m_axis_tvalid   setup slack    679.8 ps, hold slack    197.4 ps
    handoff check: passed

The same check on a copy of the LEF without ``s_axis_tlast``
(``make handoff-check-broken``), run on R4's views after the run:

::

    $ make handoff-check-broken PNR_THREADS=4
    handoff check: reading build/handoff_check/broken/aerial_engine.lef, build/handoff/aerial_engine_ss.lib and build/handoff/aerial_engine.v
    handoff check: LEF lacks the netlist's input port s_axis_tlast
    handoff check: netlist   366 pins: 192 input, 174 output, 0 inout
    handoff check: LEF       365 pins: 191 input, 174 output, 0 inout
    handoff check: Liberty   366 pins: 192 input, 174 output, 0 inout
    handoff check: FAILED, 1 pin mismatches between the netlist and the views
    make: *** [flow/handoff.mk:143: handoff-check-broken] Error 1

What stays open
---------------

No check fails and no item is on a pending list. The weaknesses listed in the
README stand: three mutants that the sign-off command counts as survivors
(two caught by ``make lane-gates``, one that nothing can see at LANES = 4),
the top's 1.9 ps of hold at FF, the differences between flat timing and the
tile's own sign-off, the stand-alone SDC's pessimism on outputs, and the
estimates that rest on the SRAMs' typical view and the assumed chip grid.
