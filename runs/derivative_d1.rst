Six-lane derivative: trial synthesis, placement and first full run D1
=====================================================================

The derivative is the specification's planned configuration, six lanes a
tile: 48 pixels a pass and 96 field-accumulator loops over the eight tiles.
It is built from the frozen RTL with its own configuration package,
``rtl/l6/engine_config.sv`` (``LANES = 6``), read in place of
``rtl/engine_config.sv``. No RTL file of release 1.0 changed, so the
derivative needed no RTL change and 1.0's netlists and layouts are untouched
(run R5 in ``release_d2.rst`` shows the layouts equal).

``make VARIANT=l6 ...`` selects it: every target then builds into
``build/l6/`` and uses ``signoff/lane_tile_l6.toml``,
``signoff/aerial_engine_l6.toml``, ``designs/*_l6.json``, the bench cases in
``tests/cases_l6/`` (``make VARIANT=l6 cases``) and ``runs/pictures/l6/``.
With no variable every target builds release 1.0 as before: ``make -n -B``
printed the same commands before and after the change for every target of
1.0 (``lane-gates`` differs by one blank).

Runs T6, P6 and D1 are one build. T6 and P6 are its synthesis and placement
stages; D1 is ``make signoff VARIANT=l6`` on commit 71d1591, which found that
build up to date (its inputs' content equalled the commit's) and ran the
sign-off command and the own checks on it. The flow, the constraints and the
floorplan script are 1.0's, unchanged.

Bench at LANES = 6
------------------

The reference model wrote the twelve cases at LANES = 6
(``model/gen_cases.py --lanes 6``). The bench passes bit-exact on the RTL:
the sign-off command's design and bench checks passed 14 of 14 and 16 of 16
items before any layout, with ``bench_pixels_per_pass`` 48 and 256 cycles a
source point. Output rows are 12 beats.

Trial synthesis T6
------------------

``make VARIANT=l6 synth-lane_tile synth-aerial_engine``, slow corner, all
three flavours, registers kept:

==================  ======  =====  =====  =====  ====  ====  ========
design              cells   flops  gates  RVT    LVT   SLVT  area um2
==================  ======  =====  =====  =====  ====  ====  ========
``lane_tile``       33,840  8,449  38     85.0%  9.5%  5.4%  4,949
top's own logic     10,547  3,010  0      98.8%  0.6%  0.6%  1,547
==================  ======  =====  =====  =====  ====  ====  ========

The tile is below run T1's 34,140 at LANES = 6 (commit ef5096f, before the
RTL changes up to the freeze); why the later RTL gives 300 fewer cells was not
analysed. Both counts stand below the tile's ceiling of 48,000 cells and the
top's of 24,000. Synthesis's own estimate met the clock with 2 ps to spare in
the tile and 3 ps in the top.

Placement P6
------------

The floorplan script sized the outline from the count, as for 1.0: the tile's
core at 58% and 1.5:1, the top from two tile rows beside the 12 um spine at
2:1.

=============  ==========================  ==========================
level          die                         core
=============  ==========================  ==========================
``lane_tile``  85.266 x 126.900 um         83.106 x 124.740 um
               (10,820 um2)                (10,367 um2, 1.501:1)
top            536.220 x 268.110 um        534.060 x 265.950 um
               (143,766 um2, 2:1)          (142,033 um2)
=============  ==========================  ==========================

At detailed placement (SS, 5% OCV, 27 ps of setup uncertainty, scan flops and
clock gates in, ideal clocks, wires estimated from placement) the tile had
WNS -13.8 ps and TNS -33.7 ps, and the top +35.1 ps and 0. The tile's worst
paths ran in the magnitude unit, from ``magnitude.square_re[1][18]`` to
``magnitude.power[54]``. Cells at detailed placement, counted by
``scripts/targets.py``: 35,648 in the tile and 12,870 in the top, 298,054 in
the engine (T1's 34,140 was the tile's synthesis count).

``make VARIANT=l6 placed-paths`` names, on the placed tile, the two paths
that six lanes load most, as the specification describes them:

* The kernel tap: ``tap_re_q``/``tap_im_q`` (32 register bits at the tile's
  pins) fan out to the copy registers of the six lanes (192 bits), whose
  outputs are the twelve multipliers' tap operands. Worst path
  ``tap_re_q[11]`` to ``gen_lane[1].lane_pipeline.copy_re[11]``, +526.2 ps.
  The copies' path on into a multiplier is the tight one:
  ``gen_lane[2].lane_pipeline.copy_re[2]`` to
  ``gen_lane[2].lane_pipeline.multiplier_re.low_part[15]``, +17.2 ps.
* Field-accumulator loops, each register to itself: all twelve are timed on
  all 28 bits, the worst ``gen_lane[2].lane_pipeline.accumulator_re``,
  +44.9 ps (bit 0 to bit 21).

Routed, the flow's final report read the tile at +20.3 ps of setup at SS and
+7.5 ps of hold at FF, and the top at +38.4 ps and +11.9 ps, with no routing
violation, no overflow and no slew, capacitance or fanout violation. Each
level ran to GDS in one to two minutes at 8 threads.

Sign-off of D1
--------------

``make signoff VARIANT=l6`` (with ``--record``) summary, as printed:

::

    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_l6: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record (8 n/a, 26 pass); setup +26.6 ps, hold +7.2 ps, drop 0.28%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_l6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (5 n/a, 29 pass); setup +48.3 ps, hold +11.3 ps, drop 1.48%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile         PASS  exit 0 after 9 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 6 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 1 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 20 s; setup at SS +15.3 ps (loops from +30.2 ps), hold at SS +20.0 ps (loops from +119.5 ps), hold at FF +7.5 ps (loops from +54.9 ps)
    targets                PASS  exit 0 after 4 s; 11 met, 0 missed
    lane-gates             PASS  exit 0 after 2 s
    handoff                PASS  exit 0 after 27 s

    summary: 11 passed, 0 failed

Both levels passed at the first full run, so no violation was left to close
and no ECO stage was needed. The record check wrote the derivative's figures
into ``runs/signoff.csv`` (new rows ``lane_tile_l6`` and
``aerial_engine_l6``; 1.0's rows unchanged).

The tile's worst setup path at sign-off is the tap's path into a multiplier,
``gen_lane[5].lane_pipeline.copy_im[11]`` to
``gen_lane[5].lane_pipeline.multiplier_im.high_part[14]``, +26.6 ps at SS.
Its worst hold, +7.2 ps at FF, is a scan path between two window rows
(``window.gen_row[25].row_samples[163]`` to the scan input of
``window.gen_row[1].row_samples[163]``). The top's worst setup, +48.3 ps at
SS, runs inside the job queue (``u_job_queue.end_row[9]`` to
``u_job_queue.count[1]``), and its worst hold, +11.3 ps at FF, is the scan
input of the input skid buffer.

Flat timing DF1 and the loop report
-----------------------------------

``make VARIANT=l6 flat-timing`` links the top with eight routed tiles on the
flow's extraction. It timed 96 loops, each on all 28 bits as a plain
single-cycle check, with no exception over any loop and no fault. Engine:
+15.3 ps of setup at SS, +20.0 ps of hold at SS and +7.5 ps at FF. The worst
loop of each tile:

=========  ===============================  ==========  =========  =========
tile       accumulator                      setup SS    hold SS    hold FF
=========  ===============================  ==========  =========  =========
u_tile0    gen_lane[1] ``accumulator_re``   +30.2       +120.6     +55.1
u_tile1    gen_lane[1] ``accumulator_re``   +30.2       +120.6     +55.1
u_tile2    gen_lane[1] ``accumulator_re``   +30.2       +120.6     +55.1
u_tile3    gen_lane[1] ``accumulator_re``   +30.2       +120.6     +55.1
u_tile4    gen_lane[1] ``accumulator_re``   +30.2       +119.5     +54.9
u_tile5    gen_lane[1] ``accumulator_re``   +30.2       +120.6     +55.1
u_tile6    gen_lane[1] ``accumulator_re``   +30.2       +120.6     +55.1
u_tile7    gen_lane[1] ``accumulator_re``   +30.2       +120.6     +55.1
=========  ===============================  ==========  =========  =========

Every one of the 96 loops is listed with its setup and hold slack in
``build/l6/aerial_engine/reports/flat_ss.rpt`` and ``flat_ff.rpt``, section
"field-accumulator loops". In u_tile0 at SS, setup and hold in ps:

==================================  =====  =====
accumulator                         setup  hold
==================================  =====  =====
gen_lane[0] ``accumulator_im``      41.6   128.8
gen_lane[0] ``accumulator_re``      80.2   128.1
gen_lane[1] ``accumulator_im``      49.6   133.4
gen_lane[1] ``accumulator_re``      30.2   120.6
gen_lane[2] ``accumulator_im``      80.5   135.9
gen_lane[2] ``accumulator_re``      43.6   142.9
==================================  =====  =====

(The rest of the table, 90 rows, stays in the report.) The summary of
``make signoff`` now also fails unless the loop count equals two a lane in
each of the eight tiles, as the configuration package gives it (96 here, 64
for 1.0). Run on D1's folder with 1.0's settings (``--suffix ""``), it failed
with "96 loops at SS, where the configuration package gives 64".

Own checks on D1's layouts
--------------------------

* targets: SLVT 6.2% of the tile's 37,399 cells, 4.9% of the top's 15,577,
  6.1% of the engine's 314,769; tile utilization 57.6%; channels of 7.998 to
  8.046 um between tile columns and a 12.0 um spine.
* scan shift: the tile's four chains (2,113, 2,113, 2,113 and 2,110 flops) and
  the top's nine (8,804, 8,805, 8,803 and 8,792 flops on ``clk`` for each row
  of tiles, 194 on ``pclk``) shift in order on the finished netlists.
* four-state: every control output is known for 64 cycles after reset, on the
  RTL and on both synthesized netlists.
* lane-gates: passes on the RTL at LANES = 6 (each tile's last gate enable 11
  cycles after a tap, within the 12 allowed) and catches every mutant.
* hand-off: the views are written and the consumer check passes: 366 pins
  match; ``s_axis_tvalid`` in +481.6 ps setup and +281.2 ps hold,
  ``m_axis_tvalid`` out +693.7 ps and +162.7 ps.

Mutants
-------

The sign-off command's draw at LANES = 6 left these survivors:

* Tile, all draw, 11: ``rtl/tile_window.sv:75``, bit 1 of ``write_beat``
  stuck at 0 in one row's compare ``write_beat == 3'(position / 4)``. Its
  mutated netlist shows the compare against 4, so beat 6 would also write
  the beat-4 positions: the same survivor as 1.0's.
* Tile, all draw, 22: ``rtl/lane_tile.sv:140``, lane 5's gate enable stuck
  at 1.
* Tile, control draw, 102: ``rtl/tile_magnitude.sv:57``, ``pending`` stuck
  at 1 (1.0's survivor too).
* Top, control draw, 95: ``rtl/tile_magnitude.sv:57``, ``step[5]`` inverted in
  the pending term.

The last three keep a lane's clock gate open when the specification has it
closed, which no port shows. ``make lane-gates`` now applies four patched
mutants, 1.0's two and two new ones in the last lane (its gate enable held
at 1, its step inverted in the pending term), and catches all four at both
widths.

The window survivor, 1.0's open question: ``make window-survivor`` applies
it to every row (``tests/window_survivor/mutant_beat4_bit1.patch``) and runs
all twelve bench runs, with a watcher of the beats that reach each tile's
window pins. At LANES = 6 none of the twelve runs catches it, and the highest
beat that reaches a tile is 5: the feeder sends ``(LANES + 18) / 4`` beats,
0 to 5, so beat 6 never comes and nothing can see the mutant. At LANES = 4 the
result is the same with beats 0 to 4. The probe fails when a run ends without
a bench verdict or the patch does not apply (seen once, on a patch with the
wrong folder depth).

Sign-off counts: tile 93.3% of all (28 of 30) and 95.0% of control (19 of
20); top 100% and 95.0%.
