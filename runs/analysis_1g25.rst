Timing analysis of release 1.2 at 800 ps
========================================

Run A1 times release 1.2's routed layouts at the speed grade's core clock of
800 ps, before any change is made for it. It shows which path classes fail,
by how much, and what each needs, so that the re-implementation at 800 ps can
aim at the right causes.

What was read and run
---------------------

The tile is release 1.2's routed ``lane_tile`` in ``build/l6/lane_tile`` as
``make VARIANT=l6`` builds it (``final.def`` sha256 ``a073e675...``), and the
top is release 1.2's routed ``aerial_engine`` in ``build/l6eco/aerial_engine``
as ``make VARIANT=l6eco`` builds it (``final.def`` sha256 ``0b131e4a...``).
Each level's netlist and the flow's own extraction were read from its
``flat/`` folder, whose stamp names that DEF, and the top on the views was
timed with the tile's ``lane_tile_ss.lib`` and ``lane_tile_ff.lib``. The
constraints are the speed grade's, ``constraints/1g25``. The run was at commit
7a74125, with ``scripts/speed_grade_analysis.tcl`` and ``flow/analysis.mk``
not yet committed, and runs at commits cbdd040 and 21dd547 gave the same
figures. ``build/1g25_analysis/summary.txt`` lists the sha256 of every input.

You run it with ``make speed-grade-analysis``. The target runs the script in
six sessions of the layout tool, one at a time at 4 threads: the tile alone,
the top on the tile's views and the flat engine, each at SS (setup and hold)
and at FF (hold). Clocks are propagated, and the port budgets count from the
built tree (``set ::clock_tree_built 1`` before the constraints). The six
sessions took about one minute. Each session writes
``build/1g25_analysis/reports/CONTEXT_CORNER.rpt`` with the worst path of
every class in full, and ``CONTEXT_CORNER_failing.txt`` with every failing
endpoint, its class, slack and startpoint.

An endpoint counts in a class when a path of that class ends there and the
worst such path fails. A class's slack is its worst path, which is printed
even when it passes. An endpoint can count in two classes, such as a field
bit that fails both on its loop and from the clear. The rows "other tile
internal" and "other top internal" hold the endpoints whose worst path lies in
no class, and "all endpoints" counts each endpoint once against the timer's
own worst slack.

Results
-------

Each entry gives the failing endpoints and the worst slack in ps.

The tile alone:

================================  =========  ===========  ==========  ==========
class                             endpoints  SS setup     SS hold     FF hold
================================  =========  ===========  ==========  ==========
accumulator loops                 336        182, -58.6   0, +120.6   0, +55.1
tap copy into the multipliers     384        74, -68.5    0, +113.3   0, +48.7
tap registers to the lane copies  192        0, +440.9    0, +89.3    0, +35.1
multiplier stages                 672        92, -59.3    0, +53.0    0, +17.7
accumulator clear and product     336        284, -56.3   0, +104.8   0, +44.0
magnitude unit                    711        131, -68.0   0, +57.5    0, +20.7
results                           402        153, -41.5   0, +66.8    0, +30.8
tap ports (520 ps)                62         0, +84.6     0, +41.0    0, +9.1
other tile ports (520 ps)         54         0, +77.0     0, +37.3    0, +6.9
scan paths                        8453       0, +28.4     0, +20.0    0, +7.5
other tile internal               5982       23, -9.0     0, +67.2    0, +21.7
all endpoints                     16864      698, -68.5   0, +20.0    0, +6.9
================================  =========  ===========  ==========  ==========

The top on the tile's views:

================================  =========  ===========  ==========  ==========
class                             endpoints  SS setup     SS hold     FF hold
================================  =========  ===========  ==========  ==========
job queue                         64         14, -50.4    0, +79.7    0, +36.4
SRAM reads                        768        0, +361.9    0, +199.8   0, +183.5
spine to ``u_tile0``              104        0, +49.7     0, +155.9   0, +61.8
spine to ``u_tile1``              104        0, +195.4    0, +135.8   0, +49.4
spine to ``u_tile2``              104        0, +105.3    0, +138.6   0, +55.2
spine to ``u_tile3``              104        0, +36.7     0, +150.8   0, +59.4
spine to ``u_tile4``              104        0, +50.2     0, +155.7   0, +65.6
spine to ``u_tile5``              104        0, +173.3    0, +134.3   0, +48.6
spine to ``u_tile6``              104        0, +105.6    0, +142.6   0, +54.0
spine to ``u_tile7``              104        0, +36.8     0, +188.2   0, +71.3
tiles to the top                  96         0, +359.0    0, +118.1   0, +57.3
stream ports (400 / 445 ps)       531        92, -41.5    0, +82.8    0, +26.9
clk/pclk crossings (800 ps)       84         0, +105.5    no check    no check
APB and reset ports               80         0, +362.7    0, +45.7    0, +13.5
scan paths                        3055       3, -25.4     0, +36.8    0, +11.9
other top internal                3187       2, -14.7     0, +63.1    0, +18.3
all endpoints                     7914       111, -50.4   0, +36.8    0, +11.9
================================  =========  ===========  ==========  ==========

The flat engine, the tile classes over all eight tiles:

================================  =========  ===========  ==========  ==========
class                             endpoints  SS setup     SS hold     FF hold
================================  =========  ===========  ==========  ==========
accumulator loops (96)            2688       1456, -58.6  0, +119.5   0, +54.9
tap copy into the multipliers     3072       592, -68.5   0, +113.3   0, +48.7
tap registers to the lane copies  1536       0, +440.9    0, +89.3    0, +35.1
multiplier stages                 5376       736, -73.5   0, +53.0    0, +17.7
accumulator clear and product     2688       2272, -56.3  0, +104.6   0, +44.0
magnitude unit                    5688       1048, -68.0  0, +57.5    0, +20.7
results                           3216       1224, -41.5  0, +66.8    0, +30.8
job queue                         64         14, -50.4    0, +79.7    0, +36.4
SRAM reads                        768        0, +361.9    0, +199.8   0, +183.5
spine, worst (``u_tile3``)        104        0, +36.7     0, +150.9   0, +59.4
spine, best (``u_tile1``)         104        0, +195.4    0, +135.8   0, +49.4
tiles to the top                  96         0, +359.5    0, +118.0   0, +57.3
stream ports (400 / 445 ps)       531        109, -46.6   0, +75.4    0, +26.6
clk/pclk crossings (800 ps)       84         0, +105.5    no check    no check
APB and reset ports               80         0, +357.6    0, +45.7    0, +13.5
scan paths                        70615      4, -32.8     0, +20.0    0, +7.5
other tile internal               47856      184, -9.0    0, +67.2    0, +21.7
other top internal                3187       2, -14.7     0, +63.1    0, +18.3
all endpoints                     141834     5713, -73.5  0, +20.0    0, +7.5
================================  =========  ===========  ==========  ==========

The flat spine rows for the other tiles equal the view's to 0.1 ps. Hold
passes in every class at both corners, and the crossings have no hold check
because the constraints hold them with ``set_false_path -hold``.

On the known paths the shift from release 1.2 is exactly the 88.8 ps of
period. The loops had +30.2 ps flat in run E4 and have -58.6 ps, and the
flow's own figures of run E4 (tile +20.3 ps, top +38.4 ps, flat +15.3 ps)
become -68.5, -50.4 and -73.5 ps. Run E4's sign-off read 6.3 ps more on the
tile and 9.8 ps more on the top than the flow's figures (+26.6 and +48.2 ps),
so sign-off of these layouts at 800 ps would read about -62 and -41 ps.

What each failing class needs
-----------------------------

None of the failing paths inside the tile is limited by wire. Wire takes 0 to
3% of each worst data path, and the copies already sit beside their
multipliers (wire 2.9 ps on the worst tap copy path, and +440.9 ps from the
tap registers to the copies). They need faster or fewer gates, and a better
balanced leaf under each lane clock gate. In each lane, the worst paths launch
from a leaf ``BUFx8`` with 30 to 40 sinks and capture at a ``BUFx12f`` with
about 38, which costs 15 to 17 ps after the clock reconvergence pessimism
removal (loops 16.8, tap copy 15.3, multiplier 17.1 ps).

- Accumulator loops, -58.6 ps in all 96 (``field[0]`` to ``field[21]``, 20
  cells, 7 RVT, 9 LVT, 4 SLVT). The sum runs through a chain of seven AND-OR
  gates over the low bits and then six RVT ``FAx1`` carry stages of 35 to
  55 ps, 290 ps in all, before the clamp. It needs the threshold voltage of
  these cells first, then a parallel-prefix carry-propagate adder from
  synthesis, which keeps each accumulator one saturating carry-propagate add
  with its clear per cycle. No carry-save or interleaved form is allowed.
- Accumulator clear and product, -56.3 ps on 284 of 336 field bits.
  ``stage_first[3]`` drives all twelve accumulators through four buffers and
  inverters (56 ps) and then selects the addend before the same adder. Its
  register is on the free clock and the field registers are behind the lane
  gates, so only 8.6 ps of pessimism is removed and the clock costs 26.8 ps.
  It needs a copy of the clear register for each lane (RTL or register
  duplication) besides the faster adder, as the threshold voltage alone left
  it at -15.5 ps in the threshold-voltage trial below.
- Tap copy into the multipliers, -68.5 ps (``copy_im[9]`` to
  ``multiplier_im.high_part[14]``, 21 cells, no RVT, 10 LVT, 11 SLVT). The
  copy register (``SDFHx1``, LVT) drives 8 gates with 94.9 ps from clock to
  output, and the partial-product selects after it drive 9 and 11. It needs
  SLVT on the remaining cells and sizing of the copy register's load, which
  reached only +1.3 ps in the threshold-voltage trial. The robust fix is in the RTL, since the
  specification allows six cycles from the tile's pin to the accumulators and
  release 1.2 takes five, so the multiplier can take another stage.
- Multiplier stages, -59.3 ps alone and -73.5 ps flat (``low_part[8]`` to
  ``product[22]``, 27 cells, 1 RVT). The 24-bit add of the partial products is
  a ripple of 14 ``FAx1`` carries with 10 inverters, so synthesis needs to
  build a faster adder here, where the accumulator rule does not apply. The
  flat figure is 14.2 ps worse, in ``u_tile1`` only, because the layout
  tool's timer takes the inputs of one full adder there (``_43642_``) as
  switching together and raises it from 27.7 to 41.5 ps, as the record Clean
  run R3 and the closure findings describes.
- Magnitude unit, -68.0 ps (``power[43]`` to ``scale_terms[95]``, 20 cells, 1
  RVT, an ``AND2x2`` with fan-out 20). With every cell on its failing paths
  SLVT, the threshold-voltage trial still left -30.6 ps (``square_re`` to ``power``) and
  -18.1 ps (``scale_terms`` to ``scaled``), so it needs RTL, another register
  split like the one that registered the squares in two halves (commit
  0bb08b7).
- Results, -41.5 ps (``magnitude.step[9]`` to ``results.intensities[104]``,
  18 cells, a net with fan-out 29, wire 3%). Threshold voltage and sizing,
  which closed it in the threshold-voltage trial.
- Other tile internal, -9.0 ps on 23 endpoints a tile (``win_beat_q[2]`` to
  the row sample registers). The beat decode reaches them through RVT buffers
  with fan-outs of 44, 37 and 28 (85 to 98 ps each), so it needs sizing and
  threshold voltage, which closed it in the threshold-voltage trial.
- Job queue, -50.4 ps (``end_row[9]`` to ``count[1]``, 21 cells, 7 RVT, 9
  LVT, wire 0%). The path leaves the queue through the head's end row, the
  window feeder's subtraction of its row pointer (``available``),
  ``rows_ready``, ``retire_start`` and ``queue_pop``, and comes back into the
  count. It needs threshold voltage and sizing, or the pop registered in the
  RTL if they are not enough.
- Stream ports, -41.5 ps on the view and -46.6 ps flat, on 7 paths from
  ``s_axis_tdata`` and ``s_axis_tlast`` into the skid buffer and 85 (99 flat)
  from ``m_axis_tready`` into the output FIFO's registers. The input path
  holds 8 RVT cells, two of them hold buffers (61 ps) for the minimum input
  delay of 0, in 341 ps of data path. The ``m_axis_tready`` path fans out
  through an ``INVx6`` (27 sinks) and a ``BUFx8`` (46) to an RVT ``OA332x1``
  of 84 ps. Both also lose 40 to 49 ps to on-chip variation on the clock,
  because the input delay counts from the reference register's late arrival
  (379.2 ps), the capture register's early one is 338.8 ps, and no pessimism
  is removed between them. They need threshold voltage and sizing, and a
  lower insertion delay at the top, which is set by balancing the top's
  registers against the tiles' registers 183 ps inside each tile.
- Scan paths, -25.4 ps on the view and -32.8 ps flat, on ``scan_out[0]`` to
  ``scan_out[2]`` (445 ps) and on ``scan_in[2]`` (400 ps) into ``u_tile0``,
  all in mode ``func``. Chain 1 ends at
  ``u_kernel_store.g_bank[0].u_sram.read_data[76]``, whose ``SDFHx1`` drives
  5.3 fF (124.5 ps) and three buffers to the pin (200 ps). It needs placement,
  a chain end beside its pin, which the layout's chain order can give.
- Other top internal, -14.7 ps, release 1.2's ECO flag
  (``u_error_flags.u_request_sync.stage[1]`` to ``flags[6]``) through five RVT
  ``BUFx3`` repeaters (393 ps) across the die, as the ECO placed the flag at
  the east edge (see the record The full-scale ECO, trial runs X1 to X3 and
  run E1). The speed grade places the top afresh, so placement should remove
  it. The other endpoint, ``u_stream_input.ring_full``, fails by 2.8 ps.

The spine passes, worst +36.7 ps to the east tiles ``u_tile3`` and
``u_tile7``. The tiles' tap ports pass their 520 ps budget with +84.6 ps.

Clock balance and port registers
--------------------------------

========================  ==========  =============  ==========  =============
flat engine, ``clk``      SS mean     SS range       FF mean     FF range
========================  ==========  =============  ==========  =============
tiles' registers          356.9       348.8-366.3    239.2       232.2-246.6
top's registers           354.5       348.8-373.1    237.5       227.4-248.2
SRAM clock pins           365.7       356.4-373.1    243.0       235.0-248.2
========================  ==========  =============  ==========  =============

Arrivals are in ps, midway between early and late. The top's tree balances the
tiles' registers against its own within 2.4 ps at SS, and the eight tiles'
means lie within 2.6 ps of each other. The tile's 62 tap port registers lie
-3.7 to -0.7 ps from the tile's mean arrival of 183.0 ps at SS (-3.4 to
-1.1 ps at FF). The top's 400 stream port registers lie -2.4 to +9.4 ps from
its mean on the view and -4.6 to +7.2 ps flat. All of these are well inside
sign-off's window around the mean.

Threshold voltage alone, a trial
--------------------------------

In a session of its own on the tile alone at SS, not part of the target, every
RVT and LVT cell on the worst path into each failing endpoint was swapped for
its SLVT cell of the same footprint, and the tile was timed again, in six
rounds. The swap touched 2,244 cells and took SLVT from 6.2% to 12.2% of the
tile's 37,399 cells, far below the ceiling of 32%. The worst setup went from
-68.5 to -30.6 ps. The loops reached +9.0 ps and the tap copy +1.3 ps, while
the magnitude unit (-30.6 ps) and the clear (-15.5 ps) still failed. Hold fell
from +20.0 to +5.1 ps at SS and from +6.9 to +0.9 ps at FF. The trial did not
place, route or repair hold, so it only bounds what the threshold voltage can
do.

Check of a failing input
------------------------

With the tile's SPEF pointed at a missing file,
``ANALYSIS_TILE_PARASITICS=build/l6/lane_tile/flat/missing.spef make
speed-grade-analysis`` stopped before any session with exit status 2:

::

    speed-grade-analysis: build/l6/lane_tile/flat/missing.spef is missing

The script's own session, run with the same setting through ``make
analysis-stage``, also failed with exit status 2:

::

    analysis: flat SS FAULT input ANALYSIS_TILE_PARASITICS is missing: build/l6/lane_tile/flat/missing.spef

What was not analysed
---------------------

Only the flow's extraction was read, not the sign-off command's parasitics,
and only mode ``func`` at SS and FF. TT, mode ``shift``, slew, capacitance and
fan-out limits, pulse width and the drop were not checked. The tile's views
are release 1.2's, written at its own constraints, and were not written
again. The layout tool's joint timing of gate inputs was left on, as in the
flow. The threshold-voltage trial covered the tile only, with no top and no layout. Every figure
here rests on the SRAMs' typical-only view and is an estimate where an SRAM
is on the path.
