Clean run R3 and the closure findings
=====================================

R3 is ``make signoff`` on a fresh clone of commit 7532e66, with ``build/``
linked to an empty cache folder. It synthesized both levels, built the tile to
GDS and its views, built the top on them, ran the sign-off command on the
tile and then on the top (each with ``--record``, into its own folder), and
ran the project's own checks on the same layouts. The layouts took 109 s at
8 threads, and their DEF files are byte for byte those of R2 (commit 7de3828),
since no input of a layout stage changed in between. Only the GDS files
differ, in their time stamps.

The run's summary, ``build/signoff_run/summary.txt``, as printed:

::

    # Sign-off run of commit 7532e6656f1afacfbe033cb302b4964863893b15
    
    layout                 PASS  exit 0 after 109 s; flow's final timing: lane_tile SS setup 18.0 hold 24.0 ps, lane_tile FF setup 182.7 hold 6.9 ps, aerial_engine SS setup 90.9 hold 20.3 ps, aerial_engine FF setup 244.9 hold 2.5 ps
    feed-points            PASS  exit 0 after 1 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record (7 n/a, 27 pass); setup +23.5 ps, hold +6.0 ps, drop 0.29%, mutants 96.7%, control mutants 95.0%, die 9,257 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (5 n/a, 29 pass); setup +101.4 ps, hold +1.9 ps, drop 1.58%, mutants 100.0%, control mutants 95.0%, die 123,674 um2
    scan-lane_tile         PASS  exit 0 after 9 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 7 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 1 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 25 s; setup at SS +12.8 ps (loops from +46.4 ps), hold at SS +20.3 ps (loops from +132.5 ps), hold at FF +2.5 ps (loops from +59.1 ps)
    targets                PASS  exit 0 after 5 s; 11 met, 0 missed
    lane-gates             PASS  exit 0 after 3 s
    handoff                PASS  exit 0 after 21 s
    
    summary: 11 passed, 0 failed

``runs/signoff.csv`` was written by this run alone (``--record`` at both
levels). Its figures are those that R2 had recorded, since the layouts are
the same.

Flat timing F3 on these layouts has the engine at +12.8 ps of setup at SS,
+20.3 ps of hold at SS and +2.5 ps at FF. Every field-accumulator loop is a
plain single-cycle check with no exception over it. The worst loop of each of
``u_tile0`` to ``u_tile7`` has +46.4 ps of setup at SS (``accumulator_im`` of
lane 0), +132.5 ps of hold at SS and +59.1 ps at FF (``accumulator_re`` of
lane 0), the same in every tile, since the clock reconvergence pessimism
removal takes the top's tree out of a path that starts and ends in one tile.

Outline in the README
---------------------

The README gave the top's die as 486.5 x 243.3 um. The sign-off report of
R3, like R2's, gives 497.34 x 248.67 um of die (123,674 um2) and
495.18 x 246.51 um of core (122,067 um2). The README's figure did not come
from a run's report. The floorplan script sizes the core from two tile rows
and the spine (2 x 117.18 + 12 um, rounded up to 913 rows of 0.27 um) and
adds four rows of margin, so the die is 248.67 um high and 497.34 um wide at
2:1. The README now takes every outline figure from the sign-off report of
the run that its table names.

Flat timing against the tile's own sign-off
-------------------------------------------

Flat timing (F2, and F3 on the same layouts) has its worst setup path inside
``u_tile1``, from ``gen_lane[2].lane_pipeline.multiplier_re.low_part[8]`` to
``product[23]``, at +12.8 ps, while the tile's sign-off reports +23.5 ps.
``make tile-context`` times that path, the tile's worst path and the paths
through the tiles' pins in three settings: the tile alone, the top on the
tile's Liberty view (as the top's sign-off does), and the engine flat, each
with the flow's extraction and with the sign-off command's parasitics
(``parasitics/SS.spef`` and ``FF.spef`` of each level's sign-off run). It
runs in the layout tool's timer, as flat timing does. Slack in ps at SS:

=====================================  ==========  =====  ==========
figure, parasitics                     tile alone  flat   flat, gate
                                                          inputs one
                                                          by one
=====================================  ==========  =====  ==========
``product[23]`` path, flow's           +25.2       +12.8  \-
``product[23]`` path, sign-off's       +29.1       +17.0  +29.1
worst setup, flow's                    +18.0       +12.8  \-
worst setup, sign-off's                +23.2       +17.0  +23.4
=====================================  ==========  =====  ==========

Two causes add up to the 10.7 ps:

- The flat run reads the flow's own extraction of each level, which gives the
  tile 5.2 ps less than the sign-off command's parasitics of the same layout
  (+18.0 against +23.2 ps, the tile alone). The flow's figure is the more
  pessimistic one.
- The layout tool's timer takes a gate's inputs that switch within one window
  as switching together, and the sign-off timer does not. In the flat engine
  it does so on one full adder of this path, ``_37818_`` (FAx1, CI to CON),
  whose delay rises from 36.3 to 47.8 ps, and not in the tile alone. With the
  inputs timed one by one (``tools/separate_inputs.tcl``), the flat path has
  +29.07 ps, exactly the tile's own, and the flat worst setup is +23.4 ps.

The clock is not a cause. The launch and capture clocks of the path diverge
inside the tile, below the lane's clock gate, so the clock reconvergence
pessimism removal takes back the whole top tree: the launch arrives 33.7 ps
after the capture in the tile alone and 56.5 ps after it flat, and the
removal credits 27.9 and 50.7 ps, which leaves 5.8 ps in both. Derates are the
same 5% in both constraint files.

The top's sign-off trusts the tile's Liberty view only on the paths through
the tiles' pins. These were timed flat and on the view, once with the flow's
extraction at both levels, which is what the view was written from, and once
with the sign-off command's parasitics, slack in ps:

==========================  ======  ===========  ===========  ===========  ===========
paths                       corner  view, flow   flat, flow   view,        flat,
                                                              sign-off     sign-off
==========================  ======  ===========  ===========  ===========  ===========
out of a tile, setup        SS      +341.1       +341.9       +361.3       +358.1
into a tile, setup          SS      +135.1       +113.3       +139.5       +118.3
out of a tile, hold         FF      +51.8        +51.8        +49.1        +49.8
into a tile, hold           FF      +40.1        +40.2        +46.0        +44.9
==========================  ======  ===========  ===========  ===========  ===========

The setup into a tile starts at the port ``scan_in[2]``, whose budget counts
from the mean clock arrival at the registers. The constraints find that mean
among all registers of the linked design, so flat it includes the tiles'
registers and lies 22.8 ps later than among the top's own, which is where the
top's sign-off counts it from. With the same reference the flat path has
+136.1 ps with the flow's extraction and +141.0 ps with the sign-off's.

With the extraction that it was written from, the view is never optimistic:
it reads each of these paths between 0.03 and 1.1 ps worse than flat timing.
Against the sign-off command's parasitics it reads the worst setup path out of
a tile 3.2 ps better and the worst hold path into a tile 1.1 ps better than
flat timing does, because the sign-off's extraction of the tile differs from
the flow's by a few picoseconds on those paths. Those paths have 358 ps and
45 ps of slack, so no verdict changes, and the views and the flow that writes
them are kept as they are.

Two weaknesses of flat timing remain, and are listed in the README: its
port paths count their budgets from the engine's mean clock arrival rather
than the top's (22.8 ps later, pessimistic for inputs and optimistic for
outputs), and it reads the flow's extraction rather than the sign-off
command's.

The top's hold margin at FF
---------------------------

The top's worst hold slack at FF, +1.9 ps in both modes, is the path from the
port ``scan_in[8]`` to the scan input of ``u_apb_registers.apb_prdata[16]``,
the first flop of the ``pclk`` chain::

    pclk reference register u_rows_done.g_bit[20].u_sync.stage[0]/CLK   33.9 ps (early)
    input external delay (minimum budget 0)                               0.0
    scan_in[8] to input2384/Y (BUFx2) to apb_prdata[16]/SI              +22.4    56.3 ps
    capture clock at apb_prdata[16]/CLK                                  39.9 ps (late)
    hold uncertainty and library hold time                              +8.0 +6.6 54.5 ps
    slack                                                                 +1.9 ps

It is the worst because the minimum input budget of 0 lets the pin change at
the ``pclk`` edge of the reference register, the capture flop's leaf buffer
arrives 6.0 ps after that register's, and a single input buffer lies between
the pin and the flop. The flow repairs hold at both corners at global route
with a margin of 5 ps (+8.9 ps there at FF), and the routed wires and the
sign-off's extraction took the rest. It passes in both modes, and nothing
about it is a fault, so it is left as it is.

Mutant survivors
----------------

The sign-off command simulates each mutant from a flattened netlist of the
RTL without assertions, and its bench may not reach inside the design, so a
fault that no port shows survives there whatever the project adds. The
specification says when a lane's clock gate is enabled, which makes the two
magnitude-unit survivors observable inside the tile: ``make lane-gates`` runs
the bench on the RTL with a checker bound into every tile, which requires
every lane gate of a tile to be closed from 10 cycles (LANES + 6, read from
the pipeline) after its last tap. It passes on the RTL (``workload`` and
``core_reset``, 2,795 and 7,285 idle cycles checked in each tile) and fails on
both mutants applied as patches to a copy of the RTL (``pending`` held at 1,
and ``step[3]`` inverted in its term), each while the bench itself passes.
The sign-off command still counts them as survivors.

The window's survivor holds bit 1 of ``write_beat`` at 0 in one position's
compare ``write_beat == 3'(position / 4)``. In a compare against beat 2 or 3
that would stop the position being written, and against beat 0 or 1 it would
let beat 2 or 3 overwrite it, which the bench sees. The survivor is therefore
a compare against beat 4 (positions 16 to 18), which the mutant opens to beat
6 (``3'b110``) as well. At LANES = 4 the feeder sends 5 beats a row
(``BEATS = (LANES + 18) / 4``), numbered 0 to 4, so beat 6 never arrives and
nothing can see the mutant. A count of the beats written in the ``workload``,
``core_reset``, ``gaps`` and ``lengths`` runs found only beats 0 to 4. It stays
listed with that reason.

Stand-alone constraints for integration
---------------------------------------

The constraint files source the sign-off command's helper for the mean
clock arrival, which is right for the flow and sign-off but not for a file
handed to integration. ``make handoff`` now writes each level's constraints in
each mode from the timed routed database, with every port delay resolved at
SS to a number (the budget plus the reference register's clock arrival) and
no ``source``, and times the result against the original in a fresh session.
Inputs agree exactly. Outputs are up to 8.7 ps (tile) and 40.7 ps (top) more
pessimistic, because a plain number cannot carry the clock reconvergence
credit between the launching register and the reference register. The
integration notes say so.

What was not run
----------------

The DRC deck ran on the sign-off command's own sample of windows. Flat timing
and the tile-context comparison ran in the layout tool's timer, not in the
sign-off command.
