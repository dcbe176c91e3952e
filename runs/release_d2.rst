Release run D2, release 1.1, and the rebuild R5 of release 1.0
==============================================================

D2 is ``make signoff VARIANT=l6 SIGNOFF_FLAGS=--release`` on a fresh clone of
commit fa05856, with ``build/`` linked to an empty cache folder. The sign-off
command ran with its release bars at both levels of the six-lane derivative,
which also compare the main figures with ``runs/signoff.csv`` as run D1
recorded them. D2's DEF files, clock reports and flat timing summary are byte
for byte D1's, and every sign-off figure equals D1's (only the simulator's run
time differs), so the analysis of ``derivative_d1.rst`` holds for D2.

The run's summary, ``build/l6/signoff_run/summary.txt``, as printed:

::

    # Sign-off run of commit fa05856ab971b27c9b29bbc26c1acc337db8f04f
    
    layout                 PASS  exit 0 after 148 s; flow's final timing: lane_tile SS setup 20.3 hold 20.0 ps, lane_tile FF setup 172.9 hold 7.5 ps, aerial_engine SS setup 38.4 hold 36.8 ps, aerial_engine FF setup 232.8 hold 11.9 ps
    feed-points            PASS  exit 0 after 1 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_l6: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults (7 n/a, 27 pass); setup +26.6 ps, hold +7.2 ps, drop 0.28%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_l6: 30 passed; not applicable: frozen, antenna, rebuilt, faults (4 n/a, 30 pass); setup +48.3 ps, hold +11.3 ps, drop 1.48%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile         PASS  exit 0 after 10 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 8 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 2 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 28 s; setup at SS +15.3 ps (loops from +30.2 ps), hold at SS +20.0 ps (loops from +119.5 ps), hold at FF +7.5 ps (loops from +54.9 ps)
    targets                PASS  exit 0 after 6 s; 11 met, 0 missed
    lane-gates             PASS  exit 0 after 4 s
    handoff                PASS  exit 0 after 24 s
    
    summary: 11 passed, 0 failed

The verdict lines of the sign-off command:

::

    SIGNOFF PASS lane_tile_l6: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS aerial_engine_l6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The console output of both is in ``signoff_d2.rst``. The tile's ``goals`` is
not applicable because its locked limits set no bound for it; the top's
``goals`` passed both bounds, 256 cycles a source point (at most 256) and 48
pixels a pass (at least 48). The committed feed points
(``signoff/aerial_engine_l6.sources.toml``) equal those written from D2's
routed top.

Flat timing DF2 equals DF1, to the tenth of a picosecond: +15.3 ps of setup at
SS, +20.0 ps of hold at SS and +7.5 ps at FF for the engine, 96 loops with no
fault and no exception, the worst loop +30.2 ps of setup at SS
(``gen_lane[1]`` ``accumulator_re`` in every tile), +119.5 ps of hold at SS
and +54.9 ps at FF (``u_tile4``).

Hand-off views
--------------

``make VARIANT=l6 handoff`` wrote these files into ``build/l6/handoff/`` from
D2's routed databases, as listed in its manifest (commit fa05856, not dirty):

===========================  ============
file                                bytes
===========================  ============
``lane_tile.gds``              43,646,288
``aerial_engine.gds``          76,244,622
``lane_tile.v``                 4,673,698
``aerial_engine.v``             1,860,938
``aerial_engine_power.v``       2,328,770
``lane_tile_ss.spef``          34,140,476
``lane_tile_ff.spef``          34,140,476
``aerial_engine_ss.spef``      21,621,785
``aerial_engine_ff.spef``      21,621,785
``lane_tile_func.sdc``             42,505
``lane_tile_shift.sdc``            42,633
``aerial_engine_func.sdc``        114,854
``aerial_engine_shift.sdc``       115,136
``aerial_engine.lef``              67,774
``aerial_engine_ss.lib``          953,599
``aerial_engine_ff.lib``          932,296
``aerial_engine_tt.lib``          939,666
``lane_tile.lef``                  21,394
``lane_tile_ss.lib``              334,061
``lane_tile_ff.lib``              334,745
``lane_tile_tt.lib``              331,277
===========================  ============

Every one of the top Liberty's 696 clock-to-output tables is faster at FF
than at SS (median ratio 0.62, range 0.53 to 0.64). The top's LEF has 366
signal pins (192 inputs, 174 outputs), VDD with 24 straps on M8 and 49 on M9,
VSS with 25 and 49, and obstructions on M1 to M7 over the whole die.

The consumer check in the same run:

::

    handoff check: reading build/l6/handoff/aerial_engine.lef, build/l6/handoff/aerial_engine_ss.lib and build/l6/handoff/aerial_engine.v
    handoff check: netlist   366 pins: 192 input, 174 output, 0 inout
    handoff check: LEF       366 pins: 192 input, 174 output, 0 inout
    handoff check: Liberty   366 pins: 192 input, 174 output, 0 inout
    handoff check: LEF and Liberty pins match the netlist's 366 ports
    handoff check: s_axis_tvalid at 0.035 138.576 um in the engine
    handoff check: m_axis_tvalid at 536.178 136.092 um in the engine
    handoff check: path into the engine through engine/s_axis_tvalid   setup slack    481.6 ps, hold slack    281.2 ps
    handoff check: path out  the engine through engine/m_axis_tvalid   setup slack    693.7 ps, hold slack    162.7 ps
    handoff check: passed

The same check on a copy of the LEF without ``s_axis_tlast``, run on D2's views
after the run:

::

    $ make handoff-check-broken VARIANT=l6 PNR_THREADS=4
    handoff check: LEF lacks the netlist's input port s_axis_tlast
    handoff check: netlist   366 pins: 192 input, 174 output, 0 inout
    handoff check: LEF       365 pins: 191 input, 174 output, 0 inout
    handoff check: Liberty   366 pins: 192 input, 174 output, 0 inout
    handoff check: FAILED, 1 pin mismatches between the netlist and the views
    make: *** [flow/handoff.mk:144: handoff-check-broken] Error 1

Release 1.0 rebuilt in the same clone, run R5
---------------------------------------------

After D2, ``make layouts-1.0`` in the same clone built both levels of 1.0 to
GDS at 8 threads and compared them with ``runs/release_1.0_layouts.txt``, the
digests of a build of commit 4f503c3 on a fresh clone of that commit:

::

    layout-digest: lane_tile/final.def equals the reference
    layout-digest: lane_tile/final.gds equals the reference
    layout-digest: aerial_engine/final.def equals the reference
    layout-digest: aerial_engine/final.gds equals the reference
    layout-digest: 4 of 4 equal, 0 differences or gaps

So the derivative's changes to the make files, scripts and checks leave 1.0's
layouts as they were. A DEF is compared byte for byte; a GDS record by record
with the dates of its library and structure headers set to zero, since the
GDS writer stamps the time of each run there (two builds of commit 4f503c3
differ in 1,266 bytes of the tile's GDS, all in those dates).
``scripts/layout_digest.py`` fails on a GDS with one byte changed elsewhere,
as it did when tried.

What stays open
---------------

No check fails and no item is on a pending list at either level. The
weaknesses listed in the README stand: four mutants that the sign-off command
counts as survivors (three caught by ``make lane-gates``, one that nothing can
see at LANES = 6, as ``make window-survivor`` shows), 7.2 ps of hold at FF in
the tile and 7.5 ps flat, and the weaknesses of 1.0 on flat timing, the
tile's views, the stand-alone SDC, the drop assumptions and the SRAMs'
typical view, which hold for the derivative too.
