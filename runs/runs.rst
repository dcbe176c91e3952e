Runs
====

Each row is a run that decided something. Slack is at SS (0.63 V, 100 C) with
5% on-chip variation and 27 ps of setup uncertainty, clocks ideal before the
clock tree. Figures in picoseconds and square micrometres. A dash means the
stage did not produce the figure. The records beside this table give the
paths, the diagnosis and what followed.

Release 1.0 is commit 4f503c3, signed off by run R4 from a clean clone.
Release 1.1, the six-lane derivative (``make VARIANT=l6``), is commit
fa05856, signed off by run D2 from a clean clone; run R5 rebuilt 1.0's
layouts in the same clone and found their DEF and GDS equal to what commit
4f503c3 builds. Release 1.2, the full-scale flag as an ECO on 1.1's routed
top (``make VARIANT=l6eco``), is commit 5c55bf8, signed off by run E4 from a
clean clone after the first run E1; runs R8 and R9 rebuilt 1.0's and 1.1's
layouts in the same clone and found them equal to what their commits build.
Release 1.3, the 1.25 GHz speed grade (``make VARIANT=1g25``), is commit
c2fbbf2, signed off by run G5 from a clean clone after run G4, whose layouts
G5 repeats byte for byte; runs R11 to R13 rebuilt the layouts of 1.0, 1.1 and
1.2 in the same clone and found them equal to what their commits build (for
1.2, run R10, a fresh build of commit 5c55bf8). Runs A1 and A2 time release
1.2's and release 1.3's layouts at 800 ps with one script.
Release 1.4, spare cells and the revision register (``make VARIANT=1g25sp``),
is commit 5cb3e4e, signed off by run H2 from a clean clone after run H1;
runs R14 to R17 rebuilt the layouts of 1.0 to 1.3 in the same clone. Runs A3
and A4 time 1.4's and 1.3's layouts with the flag's path as a class of its
own, and run M1 is the metal-only trial at each level, not released.
Release 1.5, metal revision 1 of release 1.4 (``make VARIANT=1g25m1``), is
commit adba62a, signed off by run O4 from a clean clone after run O2, after
the net survey N1 and the edit trials O1; the first release run O3 failed on
a missing prerequisite of the targets. Runs R18 to R22 rebuilt the layouts of
1.0 to 1.4 in O4's clone.
Release 1.6, the low-power build of release 1.2 (``make VARIANT=l6lp``),
starts from run B1, the breakdown of release 1.2's power on its levels
rebuilt by run R23; run L1 is the tile's clock gates, runs K1 to K5 the top's
clock arrivals, and run W1 its full sign-off with ``--record`` at commit
a46e896. Release 1.6 is commit f7e8362, signed off by run W2 from a clean
clone; runs R24 to R29 rebuilt the layouts of 1.0 to 1.5 in the same clone.
Release 1.7, three 256x256 SRAMs (``make VARIANT=l6wm``): run F1 is its
floorplan, runs C0 to C9 the top's clock trials and run D1 its drop estimate
on the clock tree; run V1 its first full sign-off with ``--record`` at commit
634f900, and run V2 the top's sign-off again at commit 986bb8c after V1's
``frozen`` check could not read its start. Runs R30 to R36 rebuilt the
layouts of 1.0 to 1.6 from the layout files of commit 634f900 in a checkout
with an empty build folder. Run V3 is the full sign-off with ``--record`` at
commit 4318e0a, after the clock trunk of C8. Release 1.7 is commit 09bfe52,
signed off by run V5 from a clean clone (V4, at 7d7d57d, failed the
``record`` check); runs R37 to R44 rebuilt the layouts of 1.0 to 1.7 in the
same clone. Run W3 is release 1.6's release run again on a fresh clone of
commit 4318e0a, which shows its summary independent of which step builds
another release's files.

Every release is now commit d44ee17, with the core reset's minimum length
made on each routed top as an ECO: run Y0 is the bench's ``core_reset`` run
failing on the released RTL (commit 46bb7e5), Y1 the same run passing on the
changed RTL at every release's sources, Y2 the layouts of all releases from
an empty build folder, Y3 sign-off's logic checks on four of the changed
tops, and Y4 two probe benches. Runs U0 to U7 are the release runs of
releases 1.0 to 1.7 on fresh clones of commit d44ee17, each with an empty
build folder and ``HOME`` (``runs/reset_mend_y1.rst``). On a replacement
machine, runs R45 to R52 rebuilt the layouts of 1.0 to 1.7 from a fresh clone
of commit 9ddada0, each equal to its release's digests, and run Z1 is
release 1.7's release run again there. The earlier release
runs above are those of each release's start layout, which the ECO leaves as
it was but for its own cells and wires.

RTL freeze: the RTL is frozen at commit 5897797, after the changes that the
runs called for: the magnitude unit's squares registered in two halves
(commit 0bb08b7, after placement P1) and the tiles' scan chains wired in the
top's RTL (commit 5897797, after the sign-off of R1). A later RTL change needs
a reason from a report, a review or a failing test. The core reset's minimum
length (commit 435a9dc) is one, after the failing bench run Y0.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - T1
     - ef5096f
     - ``lane_tile`` at LANES 4, 5, 6
     - synthesis
     - estimate
     - \-
     - \-
     - \-
     - \-
     - 4158, 4497, 4931
     - ``trial_synthesis.rst``
   * - P1
     - 281ae73
     - ``lane_tile``
     - detailed placement
     - -12.5
     - -31.3
     - \-
     - \-
     - \-
     - 4831 (58%)
     - ``placement_p1.rst``
   * - P1
     - 281ae73
     - ``aerial_engine``
     - detailed placement
     - +20.0
     - 0
     - \-
     - \-
     - \-
     - 80488 with macros (70%)
     - ``placement_p1.rst``
   * - P2
     - 0bb08b7
     - ``lane_tile``
     - detailed placement
     - -3.8
     - -3.8
     - \-
     - \-
     - \-
     - 4913 (58%)
     - ``placement_p2.rst``
   * - R0
     - 3002c01
     - ``lane_tile``
     - GDS, sign-off subsets
     - +18.3
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 5081 (61%)
     - ``routed_r1.rst``
   * - R1
     - 7a00698
     - ``lane_tile``
     - GDS, full sign-off
     - +18.0
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 5097 (58%)
     - ``routed_r1.rst``
   * - R1
     - 7a00698
     - ``aerial_engine``
     - GDS, full sign-off
     - +59.0
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 84957 with macros (70%)
     - ``routed_r1.rst``
   * - F1
     - 7a00698
     - flat, both levels
     - flat timing
     - +12.8
     - 0
     - +4.5 (FF)
     - \-
     - \-
     - \-
     - ``routed_r1.rst``
   * - R2
     - 7de3828
     - ``lane_tile``
     - GDS, full sign-off
     - +18.0
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 5097 (58%)
     - ``routed_r2.rst``
   * - R2
     - 7de3828
     - ``aerial_engine``
     - GDS, full sign-off
     - +90.9
     - 0
     - +2.5 (FF)
     - 0
     - 0
     - 84979 with macros (70%)
     - ``routed_r2.rst``
   * - F2
     - 7de3828
     - flat, both levels
     - flat timing
     - +12.8
     - 0
     - +2.5 (FF)
     - \-
     - \-
     - \-
     - ``routed_r2.rst``
   * - R3
     - 7532e66
     - ``lane_tile``
     - ``make signoff`` from a clean clone
     - +18.0
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 5097 (58%)
     - ``clean_r3.rst``
   * - R3
     - 7532e66
     - ``aerial_engine``
     - ``make signoff`` from a clean clone
     - +90.9
     - 0
     - +2.5 (FF)
     - 0
     - 0
     - 84979 with macros (70%)
     - ``clean_r3.rst``
   * - F3
     - 7532e66
     - flat, both levels
     - flat timing in ``make signoff``
     - +12.8
     - 0
     - +2.5 (FF)
     - \-
     - \-
     - \-
     - ``clean_r3.rst``
   * - R4
     - 4f503c3
     - ``lane_tile``
     - ``make signoff`` with the release bars, release 1.0
     - +18.0
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 5097 (58%)
     - ``release_r4.rst``
   * - R4
     - 4f503c3
     - ``aerial_engine``
     - ``make signoff`` with the release bars, release 1.0
     - +90.9
     - 0
     - +2.5 (FF)
     - 0
     - 0
     - 84979 with macros (70%)
     - ``release_r4.rst``
   * - F4
     - 4f503c3
     - flat, both levels
     - flat timing in ``make signoff``
     - +12.8
     - 0
     - +2.5 (FF)
     - \-
     - \-
     - \-
     - ``release_r4.rst``
   * - T6
     - 71d1591
     - ``lane_tile`` at LANES 6
     - synthesis
     - estimate
     - \-
     - \-
     - \-
     - \-
     - 4949
     - ``derivative_d1.rst``
   * - T6
     - 71d1591
     - ``aerial_engine`` at LANES 6, own logic
     - synthesis
     - estimate
     - \-
     - \-
     - \-
     - \-
     - 1547
     - ``derivative_d1.rst``
   * - P6
     - 71d1591
     - ``lane_tile`` at LANES 6
     - detailed placement
     - -13.8
     - -33.7
     - \-
     - \-
     - \-
     - 5755 (56%)
     - ``derivative_d1.rst``
   * - P6
     - 71d1591
     - ``aerial_engine`` at LANES 6
     - detailed placement
     - +35.1
     - 0
     - \-
     - \-
     - \-
     - 97220 with macros (68%)
     - ``derivative_d1.rst``
   * - D1
     - 71d1591
     - ``lane_tile`` at LANES 6
     - ``make signoff VARIANT=l6``
     - +20.3
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 5971 (58%)
     - ``derivative_d1.rst``
   * - D1
     - 71d1591
     - ``aerial_engine`` at LANES 6
     - ``make signoff VARIANT=l6``
     - +38.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 97449 with macros (69%)
     - ``derivative_d1.rst``
   * - DF1
     - 71d1591
     - flat, both levels at LANES 6
     - flat timing in ``make signoff``
     - +15.3
     - 0
     - +7.5 (FF)
     - \-
     - \-
     - \-
     - ``derivative_d1.rst``
   * - D2
     - fa05856
     - ``lane_tile`` at LANES 6
     - ``make signoff VARIANT=l6`` with the release bars from a clean clone, release 1.1
     - +20.3
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 5971 (58%)
     - ``release_d2.rst``
   * - D2
     - fa05856
     - ``aerial_engine`` at LANES 6
     - ``make signoff VARIANT=l6`` with the release bars from a clean clone, release 1.1
     - +38.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 97449 with macros (69%)
     - ``release_d2.rst``
   * - DF2
     - fa05856
     - flat, both levels at LANES 6
     - flat timing in ``make signoff``
     - +15.3
     - 0
     - +7.5 (FF)
     - \-
     - \-
     - \-
     - ``release_d2.rst``
   * - R5
     - fa05856
     - both levels of 1.0
     - ``make layouts-1.0`` in D2's clone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_d2.rst``
   * - X1
     - 78f744b, trial stage
     - ``aerial_engine`` at LANES 6, release 1.2
     - the ECO stage on 1.1's routed top, the edits alone, then a repair round
     - -301.9, +38.4 after repair
     - -503.8, 0 after repair
     - +0.9 (FF), +11.9 after repair
     - 0
     - 0
     - \-
     - ``eco_e1.rst``
   * - X2
     - 78f744b, trial stage
     - ``aerial_engine`` at LANES 6, release 1.2
     - sign-off of logic, timing and layout: a gate and a net of one name, and an unbuffered input
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``eco_e1.rst``
   * - X3
     - ef0ddb8
     - ``aerial_engine`` at LANES 6, release 1.2
     - sign-off of logic, timing, layout and decks: only the four new clock sinks in ``frozen``
     - +48.2
     - 0
     - +11.3 (FF)
     - \-
     - 0
     - \-
     - ``eco_e1.rst``
   * - E1
     - 8fb5864
     - both levels, release 1.2
     - ``make signoff VARIANT=l6eco`` with ``--record``, SIGNOFF PASS at both levels
     - +38.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 97458 with macros (69%)
     - ``eco_e1.rst``
   * - EF1
     - 8fb5864
     - flat, release 1.2
     - flat timing in ``make signoff VARIANT=l6eco``
     - +15.3
     - 0
     - +7.5 (FF)
     - \-
     - \-
     - \-
     - ``eco_e1.rst``
   * - S1
     - 9efaf57
     - ``aerial_engine`` of 1.0 and 1.1
     - ``make eco-neutral``: the RTL patch with FULL_SCALE at 0 synthesizes both tops byte for byte
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``eco_e1.rst``
   * - E2
     - fae9394
     - both levels, release 1.2
     - ``make signoff VARIANT=l6eco`` with the release bars from a clean clone, stopped: no lock beside the clone, so ``lock`` was not applicable
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_e4.rst``
   * - E3
     - fae9394
     - both levels, release 1.2
     - the same from a clean clone: top failed gatesim, size, equiv and record, as no target built the patched top's synthesis
     - +38.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 97458 with macros (69%)
     - ``release_e4.rst``
   * - R6, R7
     - fae9394
     - both levels of 1.0 and of 1.1
     - ``make layouts-1.0`` and ``make layouts-1.1`` in E3's clone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_e4.rst``
   * - E4
     - 5c55bf8
     - both levels, release 1.2
     - ``make signoff VARIANT=l6eco`` with the release bars from a clean clone, release 1.2
     - +38.4
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 97458 with macros (69%)
     - ``release_e4.rst``
   * - EF4
     - 5c55bf8
     - flat, release 1.2
     - flat timing in ``make signoff VARIANT=l6eco``
     - +15.3
     - 0
     - +7.5 (FF)
     - \-
     - \-
     - \-
     - ``release_e4.rst``
   * - R8, R9
     - 5c55bf8
     - both levels of 1.0 and of 1.1
     - ``make layouts-1.0`` and ``make layouts-1.1`` in E4's clone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_e4.rst``
   * - A1
     - 7a74125
     - release 1.2 at 800 ps
     - ``make speed-grade-analysis``, release 1.2's routed levels timed at 800 ps
     - -73.5 (flat)
     - \-
     - +6.9 (FF, tile)
     - \-
     - \-
     - \-
     - ``analysis_1g25.rst``
   * - R10
     - 5c55bf8
     - both levels of 1.2
     - a fresh build of release 1.2's layouts for ``runs/release_1.2_layouts.txt``
     - +20.3 tile, +38.4 top
     - 0
     - +7.5 tile, +11.9 top (FF)
     - 0
     - 0
     - \-
     - ``speed_grade_g4.rst``
   * - G1
     - 78177ee
     - both levels, release 1.3
     - ``make signoff VARIANT=1g25`` without ``--record``; the tile passed all but ``record``, the top's sign-off was stopped since its pins were placed in a new order
     - +15.5 tile, +39.2 top
     - 0
     - +5.8 tile, +7.2 top (FF)
     - 0
     - 0
     - \-
     - ``speed_grade_g4.rst``
   * - G2
     - 21dd547
     - both levels, release 1.3
     - ``make signoff VARIANT=1g25``, stopped in the tile's sign-off
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``speed_grade_g4.rst``
   * - G3
     - 7a74125
     - both levels, release 1.3
     - ``make signoff VARIANT=1g25``, failed in the layout step on the held pins' script
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``speed_grade_g4.rst``
   * - G4
     - 5e1ea10
     - both levels, release 1.3
     - ``make signoff VARIANT=1g25`` with ``--record``, SIGNOFF PASS at both levels
     - +15.5 tile, +27.7 top
     - 0
     - +5.8 tile, +11.2 top (FF)
     - 0
     - 0
     - tile 6018.8, top 2204.0 without macros
     - ``speed_grade_g4.rst``
   * - GF4
     - 5e1ea10
     - flat, release 1.3
     - flat timing in ``make signoff VARIANT=1g25``
     - +6.2
     - 0
     - +5.8 (FF)
     - \-
     - \-
     - \-
     - ``speed_grade_g4.rst``
   * - A2
     - 5e1ea10
     - G4's levels
     - ``make speed-grade-analysis`` on G4's layouts
     - +6.2 (flat)
     - 0
     - +5.8 (FF, flat)
     - \-
     - \-
     - \-
     - ``speed_grade_g4.rst``
   * - G5
     - c2fbbf2
     - both levels, release 1.3
     - ``make signoff VARIANT=1g25`` with the release bars from a clean clone, release 1.3
     - +15.5 tile, +27.7 top
     - 0
     - +5.8 tile, +11.2 top (FF)
     - 0
     - 0
     - tile 6018.8, top 2204.0 without macros
     - ``release_g5.rst``
   * - GF5
     - c2fbbf2
     - flat, release 1.3
     - flat timing in ``make signoff VARIANT=1g25``
     - +6.2
     - 0
     - +5.8 (FF)
     - \-
     - \-
     - \-
     - ``release_g5.rst``
   * - R11 to R13
     - c2fbbf2
     - both levels of 1.0, 1.1 and 1.2
     - ``make layouts-1.0``, ``make layouts-1.1`` and ``make layouts-1.2`` in G5's clone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_g5.rst``
   * - H1
     - 08a4188
     - both levels, release 1.4
     - ``make signoff VARIANT=1g25sp`` with ``--record``, the first full sign-off of 1.4
     - +20.9 tile, +35.6 top
     - 0
     - +5.1 tile, +10.2 top (FF)
     - 0
     - 0
     - tile 6027.9, top 2286.6 without macros
     - ``spare_cells_h1.rst``
   * - HF1
     - 08a4188
     - flat, release 1.4
     - flat timing in H1
     - +6.2
     - 0
     - +5.9 (FF)
     - \-
     - \-
     - \-
     - ``spare_cells_h1.rst``
   * - A3
     - 3505c95
     - H1's levels
     - ``make speed-grade-analysis`` on H1's layouts, the flag timed as a class
     - +83.5 top, +58.0 flat, into the flag
     - 0
     - \-
     - \-
     - \-
     - \-
     - ``spare_cells_h1.rst``
   * - A4
     - 3505c95
     - G5's levels
     - ``make speed-grade-analysis`` on release 1.3's layouts, the flag timed as a class
     - +27.7 top, +6.2 flat, into the flag
     - 0
     - \-
     - \-
     - \-
     - \-
     - ``spare_cells_h1.rst``
   * - M1
     - 4f2609c
     - both trial levels
     - ``make VARIANT=1g25sp metal-trials``, each trial signed off on its own configuration with ``--record``; repeated in H2's clone, record passed
     - +20.9 tile, +35.6 top
     - 0
     - +5.1 tile, +10.2 top (FF)
     - 0
     - 0
     - tile 6027.9, top 2286.6 without macros
     - ``metal_trials_m1.rst``
   * - H2
     - 5cb3e4e
     - both levels, release 1.4
     - ``make signoff VARIANT=1g25sp`` with the release bars from a clean clone, release 1.4
     - +20.9 tile, +35.6 top
     - 0
     - +5.1 tile, +10.2 top (FF)
     - 0
     - 0
     - tile 6027.9, top 2286.6 without macros
     - ``release_h2.rst``
   * - HF2
     - 5cb3e4e
     - flat, release 1.4
     - flat timing in H2
     - +6.2
     - 0
     - +5.9 (FF)
     - \-
     - \-
     - \-
     - ``release_h2.rst``
   * - R14 to R17
     - 5cb3e4e
     - both levels of 1.0, 1.1, 1.2 and 1.3
     - ``make layouts-1.0`` to ``make layouts-1.3`` in H2's clone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_h2.rst``
   * - N1
     - a7aded6, eaeafa2
     - release 1.4's routed top
     - ``make VARIANT=1g25m1 net-survey``: the nets and spares of metal revision 1, the edits timed on placement estimates
     - -4.5 through the ready (M4 estimate)
     - \-
     - +7.0 into the sample flop (FF, estimate)
     - \-
     - \-
     - \-
     - ``net_survey_n1.rst``
   * - O1
     - d8abbed to eaeafa2
     - top, six trials of the edits
     - ``flow/metal_eco.tcl`` on 1.4's rebuilt top; the crossing in one stretch missed by 19.9 ps in trial 5, then a second core register
     - +26.8 (crossing +307.0)
     - 0
     - +11.0 (FF)
     - \-
     - 0
     - top 2286.6 without macros
     - ``output_held_o1.rst``
   * - O2
     - ce429f0
     - both levels, release 1.5
     - ``make signoff VARIANT=1g25m1`` with ``--record``, the first full sign-off of 1.5
     - +20.9 tile, +32.7 top
     - 0
     - +5.1 tile, +10.2 top (FF)
     - 0
     - 0
     - tile 6027.9, top 2286.6 without macros
     - ``release_o4.rst``
   * - OF2
     - ce429f0
     - flat, release 1.5
     - flat timing in O2
     - +1.9
     - 0
     - +5.9 (FF)
     - \-
     - \-
     - \-
     - ``release_o4.rst``
   * - O3
     - b0b7a4a
     - both levels, release 1.5
     - ``make signoff VARIANT=1g25m1`` with the release bars from a clean clone; ``targets`` and ``targets-broken-eco`` failed, 1.4's top GDS not yet built; stopped in the tile's sign-off
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``release_o4.rst``
   * - O4
     - adba62a
     - both levels, release 1.5
     - ``make signoff VARIANT=1g25m1`` with the release bars from a clean clone, release 1.5
     - +20.9 tile, +32.7 top
     - 0
     - +5.1 tile, +10.2 top (FF)
     - 0
     - 0
     - tile 6027.9, top 2286.6 without macros
     - ``release_o4.rst``
   * - OF4
     - adba62a
     - flat, release 1.5
     - flat timing in O4
     - +1.9
     - 0
     - +5.9 (FF)
     - \-
     - \-
     - \-
     - ``release_o4.rst``
   * - R18 to R22
     - adba62a
     - both levels of 1.0, 1.1, 1.2, 1.3 and 1.4
     - ``make layouts-1.0`` to ``make layouts-1.4`` in O4's clone
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_o4.rst``
   * - R23
     - d57e108
     - both levels of 1.2
     - ``make layouts-1.2``, DEF and GDS 4 of 4 equal
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``power_breakdown_b1.rst``
   * - B1
     - d57e108
     - 1.2's ``lane_tile_l6`` and ``aerial_engine_l6_eco``
     - sign-off's power check alone, breakdown and windows
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``power_breakdown_b1.rst``
   * - L1
     - 42d95ec
     - ``lane_tile_l6lp``
     - routed, sign-off's power check and a first sign-off
     - +21.2
     - 0.0
     - +5.3
     - 0
     - 0
     - 5876.6
     - ``low_power_l1.rst``
   * - K1 to K5
     - 42d95ec
     - ``aerial_engine_l6lp``
     - routed, clock reports
     - +65.8 to +36.3 (flow)
     - 0.0
     - \-
     - 0
     - 0
     - \-
     - ``clock_arrivals_k1.rst``
   * - W1
     - a46e896
     - ``lane_tile_l6lp``, ``aerial_engine_l6lp``
     - full sign-off with ``--record``; power windows, targets and their broken inputs run again after 7f55d9d
     - +21.2 tile, +55.5 top
     - 0.0
     - +5.3 tile, +3.9 top
     - 0
     - 0
     - 5876.6 tile, 2216.3 top
     - ``release_w1.rst``
   * - W2
     - f7e8362
     - ``lane_tile_l6lp``, ``aerial_engine_l6lp``
     - release run on a clean clone, ``--release``
     - +21.2 tile, +55.5 top
     - 0.0
     - +5.3 tile, +3.9 top
     - 0
     - 0
     - 5876.6 tile, 2216.3 top
     - ``release_w1.rst``
   * - R24 to R29
     - f7e8362
     - both levels of 1.0 to 1.5
     - ``make layouts-1.0`` to ``make layouts-1.5`` in W2's clone, each 4 of 4 equal
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release_w1.rst``
   * - F1, C0 to C5
     - 634f900
     - ``aerial_engine_l6wm``
     - floorplan at placement, clock tree and global route; routed, clock reports
     - +90.7 to +55.8 (flow)
     - 0.0
     - +7.9 to +6.5 (flow, FF)
     - 0
     - 0
     - \-
     - ``wide_memory_f1.rst``
   * - V1
     - 634f900
     - ``lane_tile_l6lp``, ``aerial_engine_l6wm``
     - full sign-off with ``--record``; the top failed ``frozen``, and four own steps were mended in 3b9eb3a
     - +21.2 tile, +100.1 top
     - 0.0
     - +5.3 tile, +7.8 top
     - 0
     - 0
     - \-
     - ``wide_memory_v1.rst``
   * - V2
     - 986bb8c
     - ``aerial_engine_l6wm``
     - the top's sign-off alone with ``--record``, own steps again
     - +100.1 top
     - 0.0
     - +7.8 top
     - 0
     - 0
     - \-
     - ``wide_memory_v1.rst``
   * - R30 to R36
     - 634f900
     - both levels of 1.0 to 1.6
     - ``make layouts-1.0`` to ``make layouts-1.6``, each 4 of 4 equal
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``wide_memory_v1.rst``
   * - C6 to C9, D1
     - 4318e0a
     - ``aerial_engine_l6wm``
     - the ``clk`` trunk at double and triple width, routed, clock reports; drop estimate on the clock tree
     - +71.6 to +60.0 (flow)
     - 0.0
     - +8.2 to +7.6 (flow, FF)
     - 0
     - 0
     - \-
     - ``wide_memory_f1.rst``
   * - V3
     - 4318e0a
     - ``lane_tile_l6lp``, ``aerial_engine_l6wm``
     - full sign-off with ``--record``, 18 of 18 steps
     - +21.2 tile, +71.6 top
     - 0.0
     - +5.3 tile, +7.8 top
     - 0
     - 0
     - 2342.9 top
     - ``wide_memory_v1.rst``
   * - W3
     - 4318e0a
     - ``lane_tile_l6lp``, ``aerial_engine_l6lp``
     - release 1.6's release run on a fresh clone, ``--release``, 18 of 18 steps
     - +21.2 tile, +55.5 top
     - 0.0
     - +5.3 tile, +3.9 top
     - 0
     - 0
     - \-
     - ``release_w1.rst``
   * - V4
     - 7d7d57d
     - ``lane_tile_l6lp``, ``aerial_engine_l6wm``
     - release run on a fresh clone, ``--release``; the top failed ``record``
     - +21.2 tile, +71.6 top
     - 0.0
     - +5.3 tile, +7.8 top
     - 0
     - 0
     - \-
     - ``wide_memory_v1.rst``
   * - V5
     - 09bfe52
     - ``lane_tile_l6lp``, ``aerial_engine_l6wm``
     - release run on a clean clone, ``--release``, 20 of 20 steps
     - +21.2 tile, +71.6 top
     - 0.0
     - +5.3 tile, +7.8 top
     - 0
     - 0
     - 2342.9 top
     - ``wide_memory_v1.rst``
   * - R37 to R44
     - 09bfe52
     - both levels of 1.0 to 1.7
     - ``make layouts-1.0`` to ``make layouts-1.7`` in V5's clone, each 4 of 4 equal
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``wide_memory_v1.rst``
   * - Y0
     - 46bb7e5
     - ``aerial_engine`` at LANES 4 and with three 256x256 SRAMs
     - bench ``core_reset`` on the RTL: fails (no row after a one-cycle core reset)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``reset_mend_y1.rst``
   * - Y1
     - 435a9dc
     - ``aerial_engine``, every release's sources
     - bench ``core_reset`` on the RTL: passes in all eight
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``reset_mend_y1.rst``
   * - Y2
     - 435a9dc
     - both levels of 1.0 to 1.7
     - routed, each top's start equal to its release's and the core reset ECO on it
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - ``reset_mend_y1.rst``
   * - Y3
     - d44ee17
     - ``aerial_engine`` of 1.0, 1.2, 1.5, 1.7
     - sign-off ``--only equiv,rtl,structure,crossings,frozen``: pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``reset_mend_y1.rst``
   * - U0
     - d44ee17
     - ``lane_tile``, ``aerial_engine``
     - release 1.0's release run on a fresh clone, ``--release``, 11 of 11 steps
     - +23.5 tile, +101.5 top
     - 0.0
     - +6.0 tile, +1.9 top
     - 0
     - 0
     - 2256.3 top
     - ``reset_mend_y1.rst``
   * - U1
     - d44ee17
     - ``lane_tile_l6``, ``aerial_engine_l6``
     - release 1.1's release run on a fresh clone, ``--release``, 11 of 11 steps
     - +26.6 tile, +48.3 top
     - 0.0
     - +7.2 tile, +11.3 top
     - 0
     - 0
     - 2208.3 top
     - ``reset_mend_y1.rst``
   * - U2
     - d44ee17
     - ``lane_tile_l6``, ``aerial_engine_l6_eco``
     - release 1.2's release run on a fresh clone, ``--release``, 12 of 12 steps
     - +26.6 tile, +48.2 top
     - 0.0
     - +7.2 tile, +11.3 top
     - 0
     - 0
     - 2217.6 top
     - ``reset_mend_y1.rst``
   * - U3
     - d44ee17
     - ``lane_tile_1g25``, ``aerial_engine_1g25``
     - release 1.3's release run on a fresh clone, ``--release``, 12 of 12 steps
     - +19.0 tile, +26.9 top
     - 0.0
     - +5.9 tile, +11.4 top
     - 0
     - 0
     - 2205.4 top
     - ``reset_mend_y1.rst``
   * - U4
     - d44ee17
     - ``lane_tile_1g25sp``, ``aerial_engine_1g25sp``
     - release 1.4's release run on a fresh clone, ``--release``, 14 of 14 steps
     - +20.9 tile, +35.7 top
     - 0.0
     - +5.1 tile, +10.2 top
     - 0
     - 0
     - 2288.1 top
     - ``reset_mend_y1.rst``
   * - U5
     - d44ee17
     - ``lane_tile_1g25sp``, ``aerial_engine_1g25m1``
     - release 1.5's release run on a fresh clone, ``--release``, 15 of 15 steps
     - +20.9 tile, +32.3 top
     - 0.0
     - +5.1 tile, +10.2 top
     - 0
     - 0
     - 2288.1 top
     - ``reset_mend_y1.rst``
   * - U6
     - d44ee17
     - ``lane_tile_l6lp``, ``aerial_engine_l6lp``
     - release 1.6's release run on a fresh clone, ``--release``, 18 of 18 steps
     - +21.2 tile, +57.1 top
     - 0.0
     - +5.3 tile, +4.0 top
     - 0
     - 0
     - 2217.7 top
     - ``reset_mend_y1.rst``
   * - U7
     - d44ee17
     - ``lane_tile_l6lp``, ``aerial_engine_l6wm``
     - release 1.7's release run on a fresh clone, ``--release``, 20 of 20 steps
     - +21.2 tile, +72.0 top
     - 0.0
     - +5.3 tile, +7.8 top
     - 0
     - 0
     - 2344.3 top
     - ``reset_mend_y1.rst``
   * - R45 to R52
     - 9ddada0
     - both levels of 1.0 to 1.7
     - ``make layouts-1.0`` to ``make layouts-1.7`` on a fresh clone on a replacement machine, each 4 of 4 equal
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``reset_mend_y1.rst``
   * - Z1
     - 9ddada0
     - ``lane_tile_l6lp``, ``aerial_engine_l6wm``
     - release 1.7's release run on a fresh clone on a replacement machine, ``--release``, 20 of 20 steps
     - +21.2 tile, +72.0 top
     - 0.0
     - +5.3 tile, +7.8 top
     - 0
     - 0
     - 2344.3 top
     - ``reset_mend_y1.rst``
