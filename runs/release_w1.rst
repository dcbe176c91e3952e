Release 1.6: sign-off W1 and release run W2
===========================================

W1 is ``make signoff VARIANT=l6lp`` at commit a46e896 in the working tree,
with ``--record``, which wrote both levels' rows in ``runs/signoff.csv``
(commit f7e8362). It rebuilt both levels to GDS from that commit's files
(release 1.2's routed tile and top first, for the outline and pins), signed
off the tile and then the top, and ran every own check on the same layouts.
W2 is ``make signoff VARIANT=l6lp SIGNOFF_FLAGS=--release`` on a fresh clone
of commit f7e8362 with ``build/`` linked to an empty cache folder and an
empty ``HOME``.

The sign-off of W1
------------------

Two own steps failed in W1 as first run: the power windows added the tiles
twice at the top, since a whole sign-off run counts each tile at its own
run's figure where the power check alone (run B1) did not, and the targets
could not read the line under the windows' table. Both scripts were mended
(commit 7f55d9d), and the windows, the breakdown, the targets and their
broken inputs were run again into W1's folder on the same layouts and
sign-off runs. Its summary then reads:

::

    layout                  PASS  exit 0 after 195 s; flow's final timing: lane_tile SS setup 14.2 hold 22.2 ps, lane_tile FF setup 178.9 hold 6.1 ps, aerial_engine SS setup 35.5 hold 36.4 ps, aerial_engine FF setup 199.7 hold 10.1 ps
    feed-points             PASS  exit 0 after 1 s
    signoff-lane_tile       PASS  SIGNOFF PASS lane_tile_l6lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record (6 n/a, 28 pass); setup +21.2 ps, hold +5.3 ps, drop 0.32%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine   PASS  SIGNOFF PASS aerial_engine_l6lp: 30 passed; not applicable: antenna, rebuilt, faults, record (4 n/a, 30 pass); setup +55.5 ps, hold +3.9 ps, drop 2.07%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile          PASS  exit 0 after 13 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine      PASS  exit 0 after 10 s; 9 chains shifted in order, 0 failed
    four-state              PASS  exit 0 after 2 s; passed on rtl and netlist
    flat-timing             PASS  exit 0 after 2 s; setup at SS +14.2 ps (loops from +62.9 ps), hold at SS +22.2 ps (loops from +121.0 ps), hold at FF +4.1 ps (loops from +52.3 ps)
    targets                 PASS  exit 0 after 22 s; 25 met, 0 missed
    lane-gates              PASS  exit 0 after 6 s
    handoff                 PASS  exit 0 after 32 s
    full-scale              PASS  exit 0 after 12 s
    power-gates             PASS  exit 0 after 8 s
    lockstep                PASS  exit 0 after 23 s
    power-activity          PASS  exit 0 after 0 s
    power-windows           PASS  exit 0 after 146 s
    power-breakdown         PASS  exit 0 after 4 s
    targets-broken-drop-in  PASS  exit 0 after 115 s
    
    summary: 18 passed, 0 failed

Verdict lines of the sign-off command:

::

    SIGNOFF PASS lane_tile_l6lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aerial_engine_l6lp: 30 passed; not applicable: antenna, rebuilt, faults, record

Worst slacks in mode ``func``, in ps:

=====  ======  ======  ==========================================  =====  =============================================
level  corner  setup   worst setup path                            hold   worst hold path
=====  ======  ======  ==========================================  =====  =============================================
tile   SS      +21.2   square term into the square sums            +21.4  magnitude lane step into a weighting register
tile   TT      +151.6  ``win_data[31]`` into its pin register      +14.6  point weight into a weighting register
tile   FF      +184.5  the same                                    +5.3   shifter into a window row
top    SS      +55.5   ``rst_n`` into the core reset synchroniser  +37.2  job queue count
top    TT      +175.6  the same                                    +18.7  ``s_axis_tdata[117]`` into the input skid
top    FF      +222.5  the same                                    +3.9   the same
=====  ======  ======  ==========================================  =====  =============================================

The figures the goals judge: the tile draws 7.597 mW (at most 9.2), the
engine 133.39 mW (at most 147.0), eight tiles at 7.597 mW, the SRAMs' 64.53 mW
(24.53 mW of Liberty power and 40 mW stated in the limits) and the top's own
cells 8.08 mW; both dies are release 1.2's (10,820 and 143,766 um2). The
static drop is 0.28% (VDD) and 0.32% (VSS) in the tile and 2.07% and 1.93% at
the top, against budgets of 0.8% and 2.2%, at a ``clk`` tree buffer at
(49.4, 148.8) um beside the kernel SRAMs; release 1.2's top dropped 1.48% and
1.35%. Coverage is 100% of lines and 98.0% of branches in the tile (the
snapshot's hold branch is never reached, since its gate opens only when it
loads) and 99.7% and 98.8% at the top; the mutants 93.3% and 95.0% in the
tile, 100% and 95.0% at the top, with the three survivors named in the
README, each power-only one caught by ``make lane-gates``.

Power from ``make power-breakdown power-windows`` on W1's own runs, in mW:

===============  ========  ========  ==========  ==========
window           tile 1.2  tile 1.6  engine 1.2  engine 1.6
===============  ========  ========  ==========  ==========
whole run        10.256    7.584     154.25      132.98
streaming part   11.349    8.579     162.97      140.92
impulse run      5.182     2.721     112.75      93.14
saturation runs  6.663     4.194     124.84      105.17
===============  ========  ========  ==========  ==========

The engine's rows add eight times the tile bench's figure for each window to
the top's own cells and SRAMs; release 1.2's are run B1's.

The release run W2
------------------

W2 rebuilt releases 1.1 and 1.2 as far as 1.6 needs them (1.2's routed tile
for the outline, 1.2's routed top for the pins, 1.2's sources for the
lock-step reference), both levels of 1.6, and signed them off with the
release bars, which compare the main figures with W1's rows in ``record``.
It took 57 minutes on 15 cores. Both levels' DEF and GDS equal W1's, whose
digests are ``runs/release_1.6_layouts.txt``. Its summary:

::

    layout                  PASS  exit 0 after 278 s; flow's final timing: lane_tile SS setup 14.2 hold 22.2 ps, lane_tile FF setup 178.9 hold 6.1 ps, aerial_engine SS setup 35.5 hold 36.4 ps, aerial_engine FF setup 199.7 hold 10.1 ps
    feed-points             PASS  exit 0 after 2 s
    signoff-lane_tile       PASS  SIGNOFF PASS lane_tile_l6lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults (5 n/a, 29 pass); setup +21.2 ps, hold +5.3 ps, drop 0.32%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine   PASS  SIGNOFF PASS aerial_engine_l6lp: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +55.5 ps, hold +3.9 ps, drop 2.07%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile          PASS  exit 0 after 12 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine      PASS  exit 0 after 10 s; 9 chains shifted in order, 0 failed
    four-state              PASS  exit 0 after 2 s; passed on rtl and netlist
    flat-timing             PASS  exit 0 after 33 s; setup at SS +14.2 ps (loops from +62.9 ps), hold at SS +22.2 ps (loops from +121.0 ps), hold at FF +4.1 ps (loops from +52.3 ps)
    targets                 PASS  exit 0 after 24 s; 25 met, 0 missed
    lane-gates              PASS  exit 0 after 6 s
    handoff                 PASS  exit 0 after 31 s
    full-scale              PASS  exit 0 after 11 s
    power-gates             PASS  exit 0 after 8 s
    lockstep                PASS  exit 0 after 28 s
    power-activity          PASS  exit 0 after 582 s
    power-windows           PASS  exit 0 after 157 s
    power-breakdown         PASS  exit 0 after 5 s
    targets-broken-drop-in  PASS  exit 0 after 121 s
    
    summary: 18 passed, 0 failed

Verdict lines of the sign-off command:

::

    SIGNOFF PASS lane_tile_l6lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aerial_engine_l6lp: 31 passed; not applicable: antenna, rebuilt, faults

In the same clone, after W2's layout step had built what they share,
``make layouts-1.0`` to ``make layouts-1.5`` (runs R24 to R29) each ended
"4 of 4 equal, 0 differences or gaps", in 196, 93, 61, 181, 204 and 71 s.

Run W3: the release run again, on a fresh clone
-----------------------------------------------

A run of the release command on a fresh clone of commit 7fb2c73 (documents
after f7e8362), on another machine with an empty build folder and ``HOME``,
ended in W2's verdicts but a summary of 17 passed, 1 failed: its targets
step was the first to build release 1.2's clock reports, and their layout
lines in its log were rejected as unparsed. Since commit 634f900 the layout
step builds every file of another release that a later step reads (``make
references``).

Run W3 is ``make signoff VARIANT=l6lp SIGNOFF_FLAGS=--release`` on a fresh
clone of commit 4318e0a with ``build/`` linked to an empty folder and an
empty ``HOME``, 8 threads, in 53 minutes, beside another run on the same
machine. Both verdicts and their figures equal W2's, both levels' DEF and GDS
equal ``runs/release_1.6_layouts.txt`` (4 of 4), and the targets step's log
holds only its own command and output. Its summary::

    layout                  PASS  exit 0 after 241 s; flow's final timing: lane_tile SS setup 14.2 hold 22.2 ps, lane_tile FF setup 178.9 hold 6.1 ps, aerial_engine SS setup 35.5 hold 36.4 ps, aerial_engine FF setup 199.7 hold 10.1 ps
    feed-points             PASS  exit 0 after 2 s
    signoff-lane_tile       PASS  SIGNOFF PASS lane_tile_l6lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults (5 n/a, 29 pass); setup +21.2 ps, hold +5.3 ps, drop 0.32%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine   PASS  SIGNOFF PASS aerial_engine_l6lp: 31 passed; not applicable: antenna, rebuilt, faults (3 n/a, 31 pass); setup +55.5 ps, hold +3.9 ps, drop 2.07%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile          PASS  exit 0 after 14 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine      PASS  exit 0 after 9 s; 9 chains shifted in order, 0 failed
    four-state              PASS  exit 0 after 2 s; passed on rtl and netlist
    flat-timing             PASS  exit 0 after 40 s; setup at SS +14.2 ps (loops from +62.9 ps), hold at SS +22.2 ps (loops from +121.0 ps), hold at FF +4.1 ps (loops from +52.3 ps)
    targets                 PASS  exit 0 after 20 s; 25 met, 0 missed
    lane-gates              PASS  exit 0 after 8 s
    handoff                 PASS  exit 0 after 49 s
    full-scale              PASS  exit 0 after 14 s
    power-gates             PASS  exit 0 after 7 s
    lockstep                PASS  exit 0 after 34 s
    power-activity          PASS  exit 0 after 517 s
    power-windows           PASS  exit 0 after 138 s
    power-breakdown         PASS  exit 0 after 4 s
    targets-broken-drop-in  PASS  exit 0 after 103 s

    summary: 18 passed, 0 failed

