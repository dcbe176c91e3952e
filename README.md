# Unakite-AIG aerial-image engine

The aerial-image engine computes the reference image of a photomask by Abbe
summation, for a mask inspector's reference-image accelerator. It takes a
kernel set of 16 illumination source points and jobs of mask rows 64 samples
wide over a 128-bit AXI4-Stream input, and returns one row of 32-bit
intensities for every 16 mask rows on a 128-bit AXI4-Stream output, with APB
registers for control and status. It is built on ASAP7 at 1.125 GHz, and at
1.25 GHz as a speed grade, as eight hardened lane tiles (`lane_tile`) under a
top (`aerial_engine`) with its own logic and eight SRAMs, or three wider ones
in release 1.7. Eight releases are built from the same RTL, all at commit
d44ee17, each signed off by `make signoff` with the sign-off command's
release bars on a fresh clone of that commit with an empty build folder and
`HOME` (runs U0 to U7, [runs/reset_mend_y1.rst](runs/reset_mend_y1.rst)).
Every release holds the core reset low for at least four `clk` cycles, so
that a core reset of any length leaves the whole core as a long one does
(`rtl/aerial_engine.sv`). The change is made on each release's routed top as
an ECO of 8 cells (`flow/reset_mend.mk`): each top is first built from its
sources without it, byte for byte the layout that the release had before,
and the tiles are unchanged.

- **Release 1.0**: four lanes a tile (`LANES = 4`, the width that the sizing
  rule chose in run T1), 32 pixels a pass, 272,791 cells placed in all.
  `make signoff SIGNOFF_FLAGS=--release` (run U0) ended in `SIGNOFF PASS`
  for `lane_tile` (28 checks passed) and `aerial_engine` (30 passed).
- **Release 1.1**: the six-lane derivative (`LANES = 6`), the
  specification's planned 48 pixels a pass, with its own outline, 314,777
  cells placed in all. `make signoff VARIANT=l6 SIGNOFF_FLAGS=--release`
  (run U1) ended in `SIGNOFF PASS` for `lane_tile_l6` (27 checks passed)
  and `aerial_engine_l6` (30 passed).
- **Release 1.2**: release 1.1 with ERROR bit 6, FULL_SCALE, which tells
  software that an intensity left the engine at 2^32 - 1. It is made as a
  functional ECO on 1.1's routed top, with 1.1's tiles and their layout
  unchanged: 81 cells added, no start cell moved, removed or resized.
  `make signoff VARIANT=l6eco SIGNOFF_FLAGS=--release` (run U2) ended in
  `SIGNOFF PASS` for `lane_tile_l6` (27 checks passed) and
  `aerial_engine_l6_eco` (31 passed).
- **Release 1.3**: the 1.25 GHz speed grade of release 1.2, its function
  closed at a core clock of 800 ps at both levels, placed and routed afresh
  from 1.2's sources with the top's pins on 1.2's edges and in 1.2's order,
  324,591 cells routed in all. `make signoff VARIANT=1g25
  SIGNOFF_FLAGS=--release` (run U3) ended in `SIGNOFF PASS` for
  `lane_tile_1g25` (28 checks passed) and `aerial_engine_1g25` (31
  passed).
- **Release 1.4**: release 1.3 with spare cells and a revision register in
  its base layers, so that a later fix or revision change needs only metal
  and via masks. Each tile holds 12 spare groups of 17 cells, the top 24,
  and each metal revision bit has its own pair of tie cells; ID's `[7:4]`
  gives the register map's version and REVISION (`0x018`) the base and metal
  revisions. `make signoff VARIANT=1g25sp SIGNOFF_FLAGS=--release` (run U4)
  ended in `SIGNOFF PASS` for `lane_tile_1g25sp` (28 checks passed) and
  `aerial_engine_1g25sp` (31 passed). A metal-only trial at each level
  (run M1), not released, showed the spares usable on the layout before the
  core reset change.
- **Release 1.5**: metal revision 1 of release 1.4, which adds STATUS `[3]`
  OUTPUT_HELD, so that software can tell whether the comparator holds the
  output stream. It is made on 1.4's routed top in metal and via layers
  alone from 17 of 1.4's spare cells: no cell added, removed, moved or
  resized, 13 masks (M1 to M7, V1 to V6) changed. REVISION reads `0x101`; the
  tile is 1.4's. `make signoff VARIANT=1g25m1 SIGNOFF_FLAGS=--release` (run
  U5) ended in `SIGNOFF PASS` for `lane_tile_1g25sp` (28 checks passed)
  and `aerial_engine_1g25m1` (31 passed).
- **Release 1.6**: the low-power build of release 1.2, its function at
  1.125 GHz cycle for cycle at every port, placed and routed afresh with
  clock gates on the tile's magnitude stages, intensity registers, result
  buffer and snapshots. It is a drop-in for 1.2: the top's outline and pins,
  its mean clock arrivals within 3 ps, and the tile's outline are 1.2's, and
  software sees release 1.2. A tile draws 7.60 mW against 10.24 mW and the
  engine 133.4 mW against 154.4 mW. `make signoff VARIANT=l6lp
  SIGNOFF_FLAGS=--release` (run U6) ended in `SIGNOFF PASS` for
  `lane_tile_l6lp` (29 checks passed) and `aerial_engine_l6lp` (31
  passed), the power goals met.
- **Release 1.7**: release 1.6 with its eight SRAMs as three
  `fakeram7_256x256`, for a chip whose memory set offers this depth only as
  256x256 single-port macros (`make VARIANT=l6wm`). The tile is 1.6's, the
  top keeps 1.2's outline, pins and mean clock arrivals (the `clk` trunk
  routed at triple width to stay within 5 ps), and the results equal 1.6's
  on every transaction. The engine draws 114.0 mW against 133.4 mW, almost
  all of the fall from the macro count alone. `make signoff VARIANT=l6wm
  SIGNOFF_FLAGS=--release` (run U7) ended in `SIGNOFF PASS` for
  `lane_tile_l6lp` (29 checks passed) and `aerial_engine_l6wm` (31
  passed), every target met.

At every release the top's `levels` check read the tile's run, nothing is on
a pending list, and every check of the project's own passed on the same
layouts, where `make handoff` also wrote the hand-off views. The releases'
earlier commits and runs, before the core reset change, are in
[runs/runs.rst](runs/runs.rst). The earlier tops of releases 1.0, 1.1, 1.3,
1.4, 1.6 and 1.7 are the starts of the ECO, and releases 1.2's and 1.5's
changes are made again on 1.1's and 1.4's changed tops.
`make layouts-1.0` to `make layouts-1.7` rebuild each release's layouts and
compare their DEF and GDS with `runs/release_1.x_layouts.txt`. On a replacement
machine, from a fresh clone of commit 9ddada0, all eight were equal (runs
R45 to R52), and release 1.7's release run gave U7's verdicts and figures
again (run Z1). The
integration notes are in [doc/integration.rst](doc/integration.rst), with a
section for each later release.

![routed top level, release 1.0](runs/pictures/aerial_engine_routed.png)

![routed top level, release 1.1](runs/pictures/l6/aerial_engine_routed.png)

![the cells that the ECO added to the top, release 1.2, with their wires alone](runs/pictures/l6eco/aerial_engine_eco.png)

![routed top level, release 1.3](runs/pictures/1g25/aerial_engine_routed.png)

![release 1.4's top: each spare group a red square within its 50 um circle, the revision ties green, over the cells and macros](runs/pictures/1g25sp/aerial_engine_spares.png)

![release 1.0's top with the core reset ECO: its 8 cells and 13 rerouted nets, and a close-up beside the core reset register (make reset-mend-picture)](runs/pictures/reset_mend/aerial_engine_reset_mend.png)

The pictures of each release's routed top are drawn from its released
layout, the core reset ECO's cells included (`make VARIANT=... pictures`,
in the checkout of runs R45 to R52).

**RTL freeze** is declared at commit 5897797, which wired
the tiles' scan chains in the top's RTL after sign-off's equivalence checks
failed on them (run R1). A later RTL change needs a reason from a report, a
review or a failing test. The derivative changed no RTL file: it reads its
own configuration package, `rtl/l6/engine_config.sv`, in place of
`rtl/engine_config.sv`. Release 1.2's RTL change, asked for by the
inspector's software (review table, Change requests), is a patch,
`eco/full_scale_rtl.patch`, that make applies to a copy of `rtl/` for
`VARIANT=l6eco`, so `rtl/` still builds 1.0 and 1.1 as released; the bench's
change is a patch on a copy of `tb/` in the same way. Release 1.3 changes no
RTL: it builds 1.2's patched sources at 800 ps. Release 1.4's RTL and bench
changes, the spare groups, the tie pairs, ID's map version and REVISION, are
a second pair of patches, `eco/revision/revision_rtl.patch` and
`eco/revision/revision_tb.patch`, that make applies after 1.2's for
`VARIANT=1g25sp`, so `rtl/` and 1.2's patches still build 1.0 to 1.3 as
released. Release 1.5's changes, STATUS bit 3 through four spare flops and
metal revision 1, are a third pair, `eco/output_held/output_held_rtl.patch`
and `eco/output_held/output_held_tb.patch`, applied after 1.4's for
`VARIANT=1g25m1`. Release 1.6's change, the tile's clock gates, is a fourth
patch, `eco/low_power/low_power_rtl.patch`, applied after 1.2's full-scale
patch for `VARIANT=l6lp`; its reason is the breakdown of release 1.2's power
(run B1). Release 1.7's memory maps are a fifth,
`eco/wide_memory/wide_memory_rtl.patch`, applied after 1.6's for
`VARIANT=l6wm`. The core reset's minimum length is a change of
`rtl/aerial_engine.sv` itself, after the bench's `core_reset` run failed on
a one-cycle reset (run Y0), so it is in every release's RTL, and every patch
above applies on it. `eco/reset_mend/reset_mend_rtl.patch` holds the same
change, which make takes back out of a copy of the top's sources to place
and route each top's start before the ECO.

## Targets and results

Runs are named as in [runs/runs.rst](runs/runs.rst), where each decisive run
has a record. Slack is at SS (0.63 V, 100 C) unless a corner is named, with 5%
on-chip variation and 27 ps of setup uncertainty.

### Release 1.0 (LANES = 4)

Every figure below comes from the release run U0 on a fresh clone of commit
d44ee17 ([runs/reset_mend_y1.rst](runs/reset_mend_y1.rst)): its sign-off
reports, its flat timing and its own checks, on the top with the core reset
ECO. The ECO's start is the top of the release run R4
([runs/release_r4.rst](runs/release_r4.rst)), byte for byte that of the
clean run R3, whose record [runs/clean_r3.rst](runs/clean_r3.rst) gives the
analysis behind the weaknesses below.

| target | specification | measured in U0 |
|---|---|---|
| core clock, tile | 888.8 ps at every corner, both modes | setup +23.5 ps, hold +6.0 ps at FF (sign-off) |
| core clock, top | 888.8 ps at every corner, both modes | setup +101.5 ps, hold +1.9 ps at FF (sign-off, on the tile's views) |
| core reset | a core reset of any length leaves the core as a long one does | the bench's `core_reset` run with a one-cycle reset during a result transfer passes on the RTL and both netlists; the ECO added 8 cells, moved none, rerouted 13 nets |
| core clock, flat | the engine timed flat | setup +12.8 ps; hold +20.3 ps at SS, +2.5 ps at FF |
| accumulator loops | each tile's worst field-accumulator loop, no exception | setup +46.4 ps, hold +132.5 ps at SS and +59.1 ps at FF in each of the 8 tiles |
| throughput | at most 256 cycles per source point | 256 (bench `test=workload`) |
| pixels per pass | 48 planned (LANES = 6) | 32 (LANES = 4, chosen by the sizing rule in run T1) |
| bit-exact output | the model, word for word | every bench run passes on the RTL and on both levels' netlists |
| tile size | about 24,000 cells (ceiling 48,000) | 29,220 cells at LANES = 4 |
| top's own logic | about 12,000 cells (ceiling 24,000) | 10,487 cells synthesized |
| outline, tile | 1.5:1, at most 9,300 um2 of die | die 79.002 x 117.180 um (9,257 um2), core 76.842 x 115.020 um (1.497:1) |
| outline, top | 2:1, at most 124,300 um2 of die | die 497.34 x 248.67 um (123,674 um2), core 495.18 x 246.51 um |
| tile utilization | 58% | 57.7% routed |
| channels between tiles | at most 12 um | 8.0 um between columns, 12.0 um spine |
| SLVT share | at most 32% of cells | tile 6.4%, top 8.4%, engine 6.5% |
| static IR drop | 0.8% in the tile, 2.2% at the top | tile 0.29%; top 1.58% (VDD), 1.36% (VSS) |
| clock trees | tiles' registers meet the top's | tile insertion 178.3 ps at SS, 112.1 ps at FF; at the top the tiles' registers arrive 23.6 ps (SS) and 15.6 ps (FF) after the top's mean |
| scan | 4 chains in a tile; 8 `clk` chains through the tiles and 1 `pclk` chain at the top | tile chains of 1,818 to 1,820 flops; top chains of 7,623 to 7,633 flops and 194; every chain shifts in order on the finished netlists |
| coverage | 90% of lines and branches | 99.7% of lines and 99.2% of branches at the top, 100% and 100% of the tile's |
| mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 95.0%; top 100% and 95.0% |
| power | recorded | tile 7.67 mW, top 134.0 mW, 127.0 mW of it in the tiles and SRAMs, on the bench's workload at TT |
| sign-off | SIGNOFF PASS at both levels | with the release bars: `lane_tile` SIGNOFF PASS, 28 passed; `aerial_engine` SIGNOFF PASS, 30 passed |

The clock-tree figures come from the routed layouts' clock reports
(`make route-aerial_engine`), which U0 built. U0's summary is in
[runs/reset_mend_y1.rst](runs/reset_mend_y1.rst), and R4's sign-off output
of both levels in [runs/signoff_r4.rst](runs/signoff_r4.rst).

### Release 1.1, the six-lane derivative (LANES = 6)

Every figure below comes from the release run U1 on a fresh clone of commit
d44ee17 ([runs/reset_mend_y1.rst](runs/reset_mend_y1.rst)): its sign-off
reports, its flat timing and its own checks, on the top with the core reset
ECO, except the synthesis and placement figures, which come from runs T6 and
P6 of the start's build, D1 (commit 71d1591,
[runs/derivative_d1.rst](runs/derivative_d1.rst)). The ECO's start is the top
of D1 and of the release run D2 ([runs/release_d2.rst](runs/release_d2.rst)),
byte for byte.

| target | specification | measured |
|---|---|---|
| core clock, tile | 888.8 ps at every corner, both modes | setup +26.6 ps, on the tap's path from a lane copy into a multiplier; hold +7.2 ps at FF (sign-off) |
| core clock, top | 888.8 ps at every corner, both modes | setup +48.3 ps, hold +11.3 ps at FF (sign-off on the tile's views) |
| core reset | a core reset of any length leaves the core as a long one does | the bench's `core_reset` run with a one-cycle reset during a result transfer passes on the RTL and both netlists; the ECO added 8 cells, moved none, rerouted 13 nets |
| core clock, flat | the engine timed flat | setup +15.3 ps; hold +20.0 ps at SS, +7.5 ps at FF |
| accumulator loops | each of the 96 loops, no exception | worst setup +30.2 ps (`gen_lane[1]` `accumulator_re`, every tile); hold +119.5 ps at SS and +54.9 ps at FF (`u_tile4`); all 96 listed in the flat report |
| placed tap and loops | the tap into twelve multipliers in 311 ps of port budget | at detailed placement: tap register to the lane copies +526.2 ps, copy into a multiplier +17.2 ps, worst loop +44.9 ps (P6) |
| throughput | at most 256 cycles per source point | 256 (bench `test=workload`) |
| pixels per pass | 48 | 48 (`bench_pixels_per_pass`) |
| bit-exact output | the model, word for word | every bench run passes on the RTL and on both levels' netlists |
| tile size | ceiling 48,000 cells | 33,840 cells synthesized (T6, against T1's 34,140 at LANES = 6); 35,648 placed (P6); 37,399 routed |
| top's own logic | ceiling 24,000 cells | 10,547 synthesized (T6), 10,554 from the sources as signed off; 12,870 placed (P6); 15,585 routed |
| engine | the top and eight tiles | 298,054 cells placed (P6); 314,777 routed |
| outline, tile | 1.5:1, sized by the floorplan script | die 85.266 x 126.900 um (10,820 um2), core 83.106 x 124.740 um (1.501:1) |
| outline, top | 2:1, sized by the floorplan script | die 536.22 x 268.11 um (143,766 um2), core 534.06 x 265.95 um |
| tile utilization | 58% | 57.6% routed |
| channels between tiles | at most 12 um | 8.0 um between columns (7.998 to 8.046), 12.0 um spine |
| SLVT share | at most 32% of cells | tile 6.2%, top 4.9%, engine 6.1% |
| static IR drop | 0.8% in the tile, 2.2% at the top | tile 0.27% (VDD), 0.28% (VSS); top 1.48% (VDD), 1.35% (VSS) |
| clock trees | tiles' registers meet the top's | tile insertion 183.0 ps at SS, 116.3 ps at FF; at the top the tiles' registers arrive 8.8 ps (SS) and 4.6 ps (FF) after the top's mean |
| scan | 4 chains in a tile; 8 `clk` chains and 1 `pclk` chain at the top | tile chains of 2,110 to 2,113 flops; top chains of 8,792 to 8,805 flops and 194; every chain shifts in order on the finished netlists |
| coverage | 90% of lines and branches | 99.7% of lines and 99.2% of branches at the top, 100% and 100% of the tile's |
| mutants | 85% of 30, 70% of 20 in control | tile 93.3% and 95.0%; top 100% and 95.0% |
| power | recorded | tile 10.24 mW, top 154.4 mW, 147.5 mW of it in the tiles and SRAMs, on the bench's workload at TT |
| sign-off | SIGNOFF PASS at both levels | with the release bars: `lane_tile_l6` SIGNOFF PASS, 27 passed; `aerial_engine_l6` SIGNOFF PASS, 30 passed |

The clock-tree figures come from the routed layouts' clock reports. U1's
summary is in [runs/reset_mend_y1.rst](runs/reset_mend_y1.rst), D2's
sign-off output of both levels in [runs/signoff_d2.rst](runs/signoff_d2.rst),
and the derivative's placed picture and its routed picture with the core
reset ECO in `runs/pictures/l6/`.

### Release 1.2, the full-scale flag (LANES = 6, an ECO on 1.1)

Every figure below comes from the release run U2 on a fresh clone of commit
d44ee17 ([runs/reset_mend_y1.rst](runs/reset_mend_y1.rst)), whose full-scale
ECO starts from release 1.1's top with the core reset ECO. The ECO itself was
made and first signed off in runs E1 and E4
([runs/eco_e1.rst](runs/eco_e1.rst),
[runs/release_e4.rst](runs/release_e4.rst)). The tile is 1.1's, with U1's
figures above; the rows here are the top's and the engine's.

| target | specification | measured |
|---|---|---|
| the change | ERROR bit 6, FULL_SCALE, as a functional ECO on 1.1's routed top | 69 cells from the ECO netlist and 12 repair buffers added; 0 start cells moved, removed or resized; 250 nets rerouted (sign-off's `frozen`) |
| frozen layout | pins, pin order, outline, placement and clock tree of 1.1's top | all five unchanged; the four new registers are the only new clock sinks (`frozen`) |
| equivalence | the layout equal to the resynthesized patched RTL and to the RTL | sign-off's `equiv` and `rtl` checks pass |
| core reset | a core reset of any length leaves the core as a long one does | the bench's `core_reset` run with a one-cycle reset during a result transfer passes on the RTL and both netlists; 1.1's top carries the core reset ECO |
| core clock, top | 888.8 ps at every corner, both modes | setup +48.2 ps, hold +11.3 ps at FF (1.1: +48.3 and +11.3) |
| core clock, flat | the engine timed flat | setup +15.3 ps; hold +20.0 ps at SS, +7.5 ps at FF, as in 1.1 |
| accumulator loops | each of the 96 loops, no exception | worst setup +30.2 ps, hold +119.5 ps at SS and +54.9 ps at FF, as in 1.1 |
| new crossings | 888.8 ps, as the other crossings | clear mask bit 6 into the flag +176.1 ps, the flag into its synchroniser +238.0 ps at SS (E4) |
| throughput | at most 256 cycles per source point | 256 (bench `test=workload`) |
| pixels per pass | 48 | 48 |
| bit-exact output and ERROR | the model after every job | every bench run passes on the RTL and on the netlists, with ERROR compared after each job |
| top's own logic | ceiling 24,000 cells | 10,705 synthesized; 15,666 routed |
| static IR drop | 2.2% at the top | 1.48% (VDD), 1.35% (VSS), as in 1.1 |
| SLVT share | at most 32% of cells | top 4.8%, engine 6.1% |
| scan | every chain shifts, the new registers on chains of their clocks | top chains of 8,792 to 8,805 flops and 197 (1.1: 194); the first `clk` chain has 8,805 (8,804) and chain 7, with the core reset register, 8,795 |
| coverage | 90% of lines and branches | 99.7% of lines and 99.2% of branches at the top |
| mutants | 85% of 30, 70% of 20 in control | top 100% and 95.0%; ten faults of the flag's logic caught by `make full-scale-mutants` |
| power | recorded | top 154.4 mW on the bench's workload at TT |
| sign-off | SIGNOFF PASS at both levels | with the release bars: `lane_tile_l6` SIGNOFF PASS, 27 passed; `aerial_engine_l6_eco` SIGNOFF PASS, 31 passed |

Excerpts of U2's sign-off output are in
[runs/reset_mend_y1.rst](runs/reset_mend_y1.rst); E4's are in
[runs/signoff_e4.rst](runs/signoff_e4.rst). The picture of the added cells
and their wires, with close-ups of the output and register areas, is in
`runs/pictures/l6eco/`.

### Release 1.3, the 1.25 GHz speed grade (LANES = 6, 800 ps)

Every figure below comes from the release run U3 on a fresh clone of commit
d44ee17, its top with the core reset ECO
([runs/reset_mend_y1.rst](runs/reset_mend_y1.rst)); the ECO's start is the
top of runs G4 and G5 ([runs/speed_grade_g4.rst](runs/speed_grade_g4.rst),
[runs/release_g5.rst](runs/release_g5.rst)). The comparison with
release 1.2 and the path classes before and after closure come from runs A1
([runs/analysis_1g25.rst](runs/analysis_1g25.rst)) and A2, which time 1.2's
and 1.3's layouts at 800 ps with the same script.

| target | specification | measured |
|---|---|---|
| core clock, tile | 800 ps at every corner, both modes | setup +19.0 ps, in the magnitude unit; hold +5.9 ps at FF, on a scan path (1.1 at 888.8 ps: +26.6 and +7.2) |
| core clock, top | 800 ps at every corner, both modes | setup +26.9 ps, from `m_axis_tready` into the FULL_SCALE flag; hold +11.4 ps at FF (1.2: +48.2 and +11.3) |
| core reset | a core reset of any length leaves the core as a long one does | the bench's `core_reset` run with a one-cycle reset during a result transfer passes on the RTL and both netlists; the ECO added 8 cells, moved none, rerouted 13 nets |
| core clock, flat | the engine timed flat | setup +6.2 ps, the same path; hold +16.8 ps at SS, +5.8 ps at FF (GF5) |
| accumulator loops | each of the 96 loops, one carry-propagate add, no exception | worst setup +52.9 ps (`gen_lane[1]` `accumulator_im`, every tile); hold +120.9 ps at SS and +51.7 ps at FF; all 96 listed (GF5) |
| tile's tap ports | 520 ps outside, 280 ps inside | `tap_*` +71.6 ps, other ports +60.8 ps (A2); port registers within 4.0 ps of the mean (sign-off) |
| stream ports | 400 ps in, 445 ps out | worst +26.9 ps, `m_axis_tready` (sign-off); top's port registers within 11.9 ps of the mean |
| crossings | 800 ps | worst +299.6 ps, the clear mask into the flag (A2; A1 +105.5 ps) |
| throughput | at most 256 cycles per source point | 256 (bench `test=workload` at `+period_ns=0.800`) |
| pixels per pass | 48 | 48 |
| bit-exact output and ERROR | the model after every job | every bench run passes on the RTL and on both levels' netlists |
| tile size | ceiling 48,000 cells | 35,091 synthesized; 36,877 placed; 38,616 routed (1.1: 33,840, 35,648, 37,399) |
| top's own logic | ceiling 24,000 cells | 10,639 synthesized; 12,867 placed (G4); 15,663 routed |
| engine | the top and eight tiles | 324,591 cells routed (1.2: 314,858) |
| outline, tile | 1.5:1, sized for 58% | die 86.076 x 127.980 um (11,016 um2, 1.1: 10,820) |
| outline, top | 2:1, sized from the tiles | die 540.54 x 270.27 um (146,092 um2, 1.1: 143,766) |
| tile utilization | 58% | 57.5% routed |
| channels between tiles | at most 12 um | 7.956 to 8.004 um between columns, 12.0 um spine |
| pin order | the top's pins on 1.2's edges and order, the tile's in 1.1's order | sign-off's `frozen` `pin_order`: 0 changes at both levels |
| SLVT share | at most 32% of cells at each level and over the engine | tile 9.9%, top 11.6%, engine 10.0% (1.2: 6.2%, 4.8%, 6.1%) |
| static IR drop | 0.8% in the tile, 2.2% at the top | tile 0.32% (VDD), 0.36% (VSS); top 1.75% (VDD), 1.50% (VSS) |
| scan | every chain shifts in order | tile chains of 2,110 to 2,113 flops; top chains of 8,792 to 8,805 and 197 |
| coverage | 90% of lines and branches | 99.7% of lines and 99.2% of branches at the top |
| mutants | 85% of 30, 70% of 20 in control | tile 93.3% and 95.0%; top 100% and 95.0%; the ten full-scale faults caught |
| power | recorded, at TT on the workload | tile 11.50 mW (leakage 0.064 mW), top 172.9 mW (the top's own leakage 1.06 mW); 1.2: 10.24 and 154.4 mW |
| sign-off | SIGNOFF PASS at both levels | with the release bars: `lane_tile_1g25` SIGNOFF PASS, 28 passed; `aerial_engine_1g25` SIGNOFF PASS, 31 passed |

The speed grade needed no change beyond the period: synthesis at 800 ps
built faster adders and used more SLVT cells, and every class that failed in
A1 passes (runs/speed_grade_g4.rst, section Path classes after closure). The
summaries of the release runs are in
[runs/reset_mend_y1.rst](runs/reset_mend_y1.rst), G5's sign-off output of
both levels in [runs/signoff_g5.rst](runs/signoff_g5.rst), and the pictures
in `runs/pictures/1g25/`.

### Release 1.4, spare cells and the revision register (LANES = 6, 800 ps)

Every figure below comes from the release run U4 on a fresh clone of commit
d44ee17, its top with the core reset ECO
([runs/reset_mend_y1.rst](runs/reset_mend_y1.rst)); the ECO's start is the
top of runs H1 and H2 ([runs/spare_cells_h1.rst](runs/spare_cells_h1.rst),
[runs/release_h2.rst](runs/release_h2.rst)), from which the placed counts
come. The flag's path comes from runs A3 and A4, which time 1.4's and 1.3's
layouts before the core reset ECO with the same script, and the trials'
figures from run M1 ([runs/metal_trials_m1.rst](runs/metal_trials_m1.rst)),
on 1.4's layout before the ECO. Release 1.3's figures in brackets are
U3's.

| target | specification | measured |
|---|---|---|
| core clock, tile | 800 ps at every corner, both modes | setup +20.9 ps, in the magnitude unit; hold +5.1 ps at FF, on a scan path (1.3: +19.0 and +5.9) |
| core clock, top | 800 ps at every corner, both modes | setup +35.7 ps, `s_axis_tdata[14]` into the input skid buffer; hold +10.2 ps at FF (1.3: +26.9 and +11.4) |
| core reset | a core reset of any length leaves the core as a long one does | the bench's `core_reset` run with a one-cycle reset during a result transfer passes on the RTL and both netlists; the ECO added 8 new cells, not spares, moved none and rerouted 13 nets, and every spare target still holds |
| core clock, flat | the engine timed flat | setup +6.2 ps, `m_axis_tready` into the output FIFO's data; hold +16.1 ps at SS, +5.9 ps at FF (1.3: +6.2, +16.8, +5.8) |
| accumulator loops | each of the 96 loops, one carry-propagate add, no exception | worst setup +43.9 ps (`gen_lane[1]` `accumulator_re`); hold +120.4 ps at SS and +51.7 ps at FF; all 96 listed (1.3: +52.9) |
| the full-scale flag | kept by the output stream | `m_axis_tready` into the flag +83.5 ps at the top and +58.0 ps flat (A3), against +27.7 and +6.2 ps in 1.3 (A4) |
| spare groups | 12 in a tile, about 24 at the top, 17 cells each | 12 groups, 204 cells in a tile; 24 groups, 408 cells at the top, one of them on `pclk`; every gate input and flop D on its group's tie (`make targets`) |
| spare reach | every cell within 30 um of a group in the tile, 50 um at the top | 21.0 um in the tile, 41.3 um at the top (`make targets`) |
| revision ties | eight pairs side by side, each bit on one tie | 8 pairs on one row beside the APB group, each bit on its low tie, metal revision 0 (`make targets`) |
| ID and REVISION | ID `[7:4]` version 1, REVISION base 1, metal 0, read-only | the bench reads them after each reset alone, in the first cycle after it and in mid-traffic, and refuses a write; 12 revision mutants caught (`make revision-mutants`) |
| metal-only trials | metal and via layers only, signed off in full | top metal revision 3 and a tile register cloned into spare cells: 0 cells added, moved or resized, 5 nets rerouted at each level, SIGNOFF PASS on both trial configurations (M1) |
| throughput | at most 256 cycles per source point | 256 (bench `test=workload` at `+period_ns=0.800`) |
| pixels per pass | 48 | 48 |
| tile size | ceiling 48,000 cells | 34,829 synthesized; 36,626 placed; 38,560 routed (1.3: 35,091, 36,877, 38,616) |
| top's own logic | ceiling 24,000 cells | 11,073 synthesized; 13,436 placed (H1); 16,277 routed (1.3: 10,639, 12,867, 15,663) |
| engine | the top and eight tiles | 324,757 cells routed (1.3: 324,591) |
| outline, tile | 1.5:1, sized for 58% with the spare cells | die 85.968 x 127.980 um (11,002 um2, 1.3: 11,016) |
| outline, top | 2:1, sized from the tiles | die 540.54 x 270.27 um (146,092 um2, as 1.3) |
| tile utilization | 58% | 57.6% routed |
| channels between tiles | at most 12 um | 7.968 to 8.016 um between columns, 12.0 um spine |
| pin order | both levels in 1.3's order | sign-off's `frozen` `pin_order`: 0 changes at both levels; the top's signal pins are 1.3's in place too |
| SLVT share | at most 32% of cells at each level and over the engine | tile 9.6%, top 12.2%, engine 9.7% (1.3: 9.9%, 11.6%, 10.0%) |
| static IR drop | 0.8% in the tile, 2.2% at the top | tile 0.37% (VDD), 0.29% (VSS); top 1.73% (VDD), 1.33% (VSS) |
| scan | every chain shifts in order, spare flops included | tile chains of 2,116 to 2,119 flops; top chains of 8,822 to 8,834 and 199 |
| coverage | 90% of lines and branches | 99.7% of lines and 99.2% of branches at the top, 100% of the tile's |
| mutants | 85% of 30, 70% of 20 in control | tile 93.3% and 95.0%; top 100% and 95.0% |
| power | recorded, at TT on the workload | tile 11.47 mW (leakage 0.064 mW), top 173.1 mW (the top's own leakage 1.06 mW) |
| sign-off | SIGNOFF PASS at both levels | with the release bars: `lane_tile_1g25sp` SIGNOFF PASS, 28 passed; `aerial_engine_1g25sp` SIGNOFF PASS, 31 passed |

U4's summary is in [runs/reset_mend_y1.rst](runs/reset_mend_y1.rst), H2's
sign-off output of both levels in [runs/signoff_h2.rst](runs/signoff_h2.rst),
and the pictures, the routed levels and the spare maps with the core reset
ECO, in `runs/pictures/1g25sp/`.

### Release 1.5, metal revision 1: OUTPUT_HELD (LANES = 6, 800 ps)

Every figure below comes from the release run U5 on a fresh clone of commit
d44ee17 ([runs/reset_mend_y1.rst](runs/reset_mend_y1.rst)), the metal change
made on release 1.4's top with the core reset ECO. The change was first
signed off in runs O2 and O4 ([runs/release_o4.rst](runs/release_o4.rst));
its edits were settled in run O1
([runs/output_held_o1.rst](runs/output_held_o1.rst)) after the net survey N1
([runs/net_survey_n1.rst](runs/net_survey_n1.rst)). Release 1.4's figures
(U4) are in brackets. The tile is 1.4's, so its figures are 1.4's.

| target | specification | measured |
|---|---|---|
| STATUS `[3]` | `m_axis_tvalid & ~m_axis_tready` sampled each core cycle, read within four `pclk` cycles; 0 from the fourth `clk` edge of a core reset; true value in the first access after an APB reset | the bench's `output_held` run on RTL and, in sign-off's `gatesim`, on the synthesized and routed netlists; 9 output-held mutants caught (`make output-held-mutants`) |
| REVISION and ID | `0x101`, ID unchanged (map version 1) | read by the bench after each reset and in mid-traffic; 1.4's 12 revision mutants caught on 1.4's sources |
| metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0 (sign-off's `frozen`, keep `base_layers`); 31 nets rerouted |
| mask layers | metal and via layers only | M1 to M7 and V1 to V6 differ from 1.4's GDS, no base layer (`make targets`) |
| spare cells | from 1.4's groups within reach | 17 used: 8 of group 20, one buffer each in groups 19, 17, 13, 4 and 11, flop 0 of group 15, the APB group's AO22 and both flops; 391 left |
| crossing | 800 ps maximum delay from `clk` to `pclk` | +307.0 ps at the ECO stage (arrival 445.4 ps) from the second core register in spine group 15; in one stretch it took 722 to 772 ps against 752 ps (O1) |
| equivalence | every register paired, no `[[retimed]]` | sign-off's `equiv` and `rtl` pass with the four spare flops under the ECO's names |
| core clock, tile | 800 ps at every corner, both modes | setup +20.9 ps; hold +5.1 ps at FF (1.4's tile) |
| core clock, top | 800 ps at every corner, both modes | setup +32.3 ps, `m_axis_tready` into the output FIFO's data, with the buffered ready's new load (1.4's worst: +35.7 on another path); hold +10.2 ps at FF (as 1.4) |
| core reset | a core reset of any length leaves the core as a long one does | the bench's `core_reset` run with a one-cycle reset during a result transfer passes on the RTL and both netlists; 1.4's top carries the core reset ECO |
| core clock, flat | the engine timed flat | setup +1.9 ps, `m_axis_tready` into the output FIFO's data (1.4: +6.2); hold +16.1 ps at SS, +5.9 ps at FF (as 1.4) |
| accumulator loops | each of the 96 loops, no exception | worst setup +43.9 ps, hold +120.4 ps at SS and +51.7 ps at FF; all 96 listed (as 1.4) |
| scan | every chain shifts in order, the used spare flops included | tile chains of 2,116 to 2,119 flops; top chains of 8,822 to 8,834 and 199 |
| engine | the top and eight tiles | 324,757 cells routed (as 1.4) |
| SLVT share | at most 32% | tile 9.6%, top 12.2%, engine 9.7% (as 1.4) |
| static IR drop | 0.8% in the tile, 2.2% at the top | tile 0.37% (VDD), 0.29% (VSS); top 1.73% (VDD), 1.33% (VSS) (as 1.4) |
| power | recorded, at TT on the workload | tile 11.47 mW, top 173.1 mW (leakage 1.06 mW), as 1.4 to 0.1 mW |
| throughput | at most 256 cycles per source point | 256 |
| sign-off | SIGNOFF PASS at both levels | with the release bars: `lane_tile_1g25sp` SIGNOFF PASS, 28 passed; `aerial_engine_1g25m1` SIGNOFF PASS, 31 passed; its summary 15 passed, 0 failed |

The pictures of the routed top and of the change's wires over it are in
`runs/pictures/1g25m1/`:

![release 1.5's change: its wires, red on M5 to M7 and orange below, and the spare cells it used, green, over 1.4's cells and macros](runs/pictures/1g25m1/aerial_engine_metal.png)

### Release 1.6, the low-power build of release 1.2 (LANES = 6, 888.8 ps)

Every figure below comes from the release run U6 on a fresh clone of commit
d44ee17, its top with the core reset ECO
([runs/reset_mend_y1.rst](runs/reset_mend_y1.rst)). The start of the ECO is
the top of runs W1 and W2, recorded in
[runs/release_w1.rst](runs/release_w1.rst). The reasons and trials come
before them: release 1.2's breakdown B1
([runs/power_breakdown_b1.rst](runs/power_breakdown_b1.rst)), the tile's
clock gates L1 ([runs/low_power_l1.rst](runs/low_power_l1.rst)) and the
top's clock trials K1 to K5
([runs/clock_arrivals_k1.rst](runs/clock_arrivals_k1.rst)). Release 1.2's
figures (U2, and B1 for its power) are in brackets.

| target | specification | measured |
|---|---|---|
| function | release 1.2's, cycle for cycle at every port | `make lockstep`: 1.2's and 1.6's RTL side by side on all twelve bench runs, every output port compared at every clock edge, 0 mismatches; a tile whose results leave one cycle late gives 9,859 while the bench passes. The sequential proof from reset does not decide (exit 2) |
| power, tile | at most 9.2 mW at TT on the workload | 7.60 mW (10.24), goal met |
| power, engine | at most 147.0 mW | 133.4 mW (154.4), goal met: eight tiles 60.78 mW, SRAMs 64.53 mW, the top's own cells 8.08 mW |
| power, streaming part | reported beside the whole run | tile 8.58 mW (11.35), engine 140.92 mW (162.97) |
| power, impulse and saturation runs | reported | tile 2.72 and 4.19 mW (5.18, 6.66); engine 93.15 and 105.18 mW (112.75, 124.84) |
| clock gates | ICGx1, test enable on `scan_en`, closed only where every register behind would hold its value | 19 a tile: six magnitude stages, six intensity registers, the result buffer with the byte out, six snapshot pairs; `make power-gates` passes on the RTL and catches 11 mutants, each with the bench passing |
| SRAM clocks | on the free-running clock | 8 of 8 SRAM clock pins reach the `clk` port through repeaters alone (targets) |
| outline and pins | the top's outline and every pin's layer, box and place 1.2's; the tile's outline 1.2's | equal: 366 top pins on M4 to M7, 126 tile pins on M5 (targets, and sign-off's `frozen`) |
| insertion delay | the top's mean `clk` and `pclk` arrivals at SS and FF within 5 ps of 1.2's | `clk` 355.8 / 238.8 ps (354.5 / 237.5), `pclk` 85.1 / 54.4 ps (88.1 / 56.4): +1.3, +1.3, -3.0 and -2.0 ps |
| core clock, tile | 888.8 ps at every corner, both modes | setup +21.2 ps, in the magnitude unit; hold +5.3 ps at FF (+26.6, +7.2) |
| core clock, top | 888.8 ps at every corner, both modes | setup +57.1 ps, hold +4.0 ps at FF (+48.2, +11.3) |
| core reset | a core reset of any length leaves the core as a long one does | the bench's `core_reset` run with a one-cycle reset during a result transfer passes on the RTL and both netlists; the ECO added 8 cells, moved none, rerouted 13 nets |
| core clock, flat | the engine timed flat | setup +14.2 ps, inside a tile; hold +22.2 ps at SS, +4.1 ps at FF on `s_axis_tdata[117]` into the input skid register (+15.3, +20.0, +7.5) |
| accumulator loops | each of the 96 loops one add, no exception | worst setup +62.9 ps, hold +121.0 ps at SS and +52.3 ps at FF; all 96 listed |
| tap latency | at most six cycles | unchanged: the patch touches no register on the tap's path |
| scan | every chain shifts, through every new gate | tile chains of 2,110 to 2,113 flops; top chains of 8,792 to 8,805 and 197 |
| utilization | 58% ± 2 points in 1.2's outline | 57.1% |
| SLVT share | at most 32% | tile 6.4%, top 8.4%, engine 6.5% |
| channels | at most 12 um | 8.0 um between columns, 12.0 um spine |
| static IR drop | 0.8% in the tile, 2.2% at the top | tile 0.28% (VDD), 0.32% (VSS); top 2.07% (VDD), 1.93% (VSS) (1.48%, 1.35%) |
| cells | ceilings 48,000 a tile, 24,000 top | tile 36,861 routed (37,399), top 15,698 (15,666), engine 310,586 |
| throughput | at most 256 cycles per source point | 256 |
| sign-off | SIGNOFF PASS at both levels with the power goals | with the release bars: `lane_tile_l6lp` SIGNOFF PASS, 29 passed; `aerial_engine_l6lp` SIGNOFF PASS, 31 passed, the power goals met |

The pictures of both routed levels are in `runs/pictures/l6lp/`:

![routed top level, release 1.6](runs/pictures/l6lp/aerial_engine_routed.png)

![routed tile, release 1.6](runs/pictures/l6lp/lane_tile_routed.png)

### Release 1.7, 256x256 memories (LANES = 6, 888.8 ps)

Release 1.7 is release 1.6 with its eight SRAMs as three `fakeram7_256x256`,
two for the kernel store and one for the mask ring, over release 1.6's tile
in release 1.2's top outline (`make VARIANT=l6wm`). Every figure below comes
from the release run U7 on a fresh clone of commit d44ee17, its top with the
core reset ECO ([runs/reset_mend_y1.rst](runs/reset_mend_y1.rst)). The start
of the ECO is the top of run V3, recorded with runs V1 to V5 in
[runs/wide_memory_v1.rst](runs/wide_memory_v1.rst). The floorplan, the drop
estimate on the clock tree and the clock trials F1, D1 and C0 to C9 are in
[runs/wide_memory_f1.rst](runs/wide_memory_f1.rst). Release 1.6's figures
(U6) are in brackets.

| target | specification | measured |
|---|---|---|
| function | release 1.6's on every transaction, each engine on its own bench | `make VARIANT=l6wm transactions`: every output beat's data and TLAST and every quiet APB read equal on all twelve runs; a byte-swap mutant and an edited log caught (`transactions-broken`). Workload: first passes 1 cycle earlier than 1.6's; elsewhere up to 225 cycles later |
| memory schedule | one write for two beats, 800 reads a window load, first pass within 808 cycles of the 16th row (808 + W with W stream writes) | `make VARIANT=l6wm memory-schedule` on five runs: met, worst 844 cycles with 36 writes; six mutants caught with the bench passing, among them a write on the first beat of a pair and a feeder reading both words (1,536 reads) |
| address maps | mutants caught by the locked bench | `make VARIANT=l6wm address-map-mutants`: 11 of 11 caught |
| sign-off | SIGNOFF PASS at both levels | with the release bars: `lane_tile_l6lp` SIGNOFF PASS, 29 passed; `aerial_engine_l6wm` SIGNOFF PASS, 31 passed |
| core reset | a core reset of any length leaves the core as a long one does | the bench's `core_reset` run with a one-cycle reset during a result transfer passes on the RTL and both netlists (`gatesim`); the ECO added 8 cells, moved none, rerouted 13 nets |
| outline and pins | the top's outline and every pin's layer, box and place 1.2's | equal: 366 pins on M4 to M7 (targets, and sign-off's `frozen`) |
| insertion delay | the top's mean `clk` and `pclk` arrivals at SS and FF within 5 ps of 1.2's | `clk` 359.1 / 241.6 ps (1.2: 354.5 / 237.5), +4.6 and +4.1 ps; `pclk` 91.4 / 56.9 ps (88.1 / 56.4), +3.3 and +0.5 ps; met, `clk` with its trunk at triple width (run C8) |
| memories | exactly three `fakeram7_256x256`, their clocks free-running | 3 of 3, each reaching `clk` through repeaters alone |
| tile | release 1.6's DEF and GDS | equal to `runs/release_1.6_layouts.txt` |
| broken inputs | each drop-in target fails once on a bad input | `make VARIANT=l6wm targets-broken-drop-in`: 10 of 10 cases caught |
| core clock, tile | 888.8 ps at every corner, both modes | setup +21.2 ps, hold +5.3 ps (1.6's tile) |
| core clock, top | 888.8 ps at every corner, both modes | setup +72.0 ps, hold +7.8 ps at FF (+57.1, +4.0) |
| core clock, flat | the engine timed flat | setup +14.2 ps, hold +22.2 ps at SS and +6.1 ps at FF, inside a tile (+14.2, +22.2, +4.1) |
| accumulator loops | each of the 96 loops one add | setup +62.9 ps, hold +121.0 ps at SS and +52.3 ps at FF |
| scan | every chain shifts | top chains of 8,810 to 8,824 flops and 197, tile chains as 1.6's |
| utilization, SLVT | tile 58% ± 2 points, SLVT at most 32% | tile 57.1%; SLVT tile 6.4%, top 10.9%, engine 6.7% |
| channels | at most 12 um between tiles | 8.0 um between columns, 12.0 um spine; SRAM pin-side channels 24.19 um |
| cells | ceiling 24,000 at the top | top 16,643 routed (15,698), engine 311,531 |
| static IR drop | 2.2% at the top | 1.15% (8.0 mV), worst of VDD and VSS (2.07%); estimate on the clock-tree database 1.35% (VDD) and 1.42% (VSS) (`make VARIANT=l6wm cts-drop`, run D1) |
| power, engine | at most 147.0 mW | 114.0 mW (133.4), goal met |
| throughput | at most 256 cycles per source point | 256 |

The engine's power split by part, at TT on the workload (mW):

| part | 1.6 (U6) | 1.7 (U7) |
|---|---|---|
| eight tiles, at their own run's figure | 60.78 | 60.78 |
| SRAMs, the limits' stated power | 40.00 | 36.00 |
| SRAMs, Liberty (charge on every clock edge) | 24.53 | 9.29 |
| the top's own cells (clock tree 2.47, registers 4.01, logic and buffers 0.99, leakage 0.42) | 8.08 | 7.89 |
| engine | 133.40 | 113.95 |

The fall of 19.4 mW is 19.2 mW from the macro count alone: the kit's Liberty
charges each macro 1.345 pJ on every clock edge whatever its size, and the
limits state 12 mW for each of three macros where 1.6's stated 40 mW for
eight. Neither says anything of a real memory, and none of it is a saving of
the design; the top's own cells changed by 0.20 mW. By unit, the stream
input's held beat and the window feeder's kept bytes add 0.28 and 0.10 mW.
The breakdown script counts the mask SRAM's Liberty power under "mask_ring
wrappers", since its unit rules name 1.6's instances.

The pictures are in `runs/pictures/l6wm/`: the routed top, its SRAM end and
the global router's congestion on the clock-tree database.

![routed top level, release 1.7](runs/pictures/l6wm/aerial_engine_routed.png)

![congestion of the global route, release 1.7](runs/pictures/l6wm/aerial_engine_congestion.png)

![the routed SRAM end, release 1.7](runs/pictures/l6wm/aerial_engine_sram_end.png)

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
integration notes (`doc/integration.rst`), the bit-exact reference model, the
RTL at full size and its freeze, the self-checking testbench, the choice of
LANES, the constraints of both modes, scan, clock trees, routing, fill and GDS
at both levels, the hand-off views, flat timing with the loop report, the
project's own target checks, the lane clock-gate test and the four-state
simulation, all in one `make signoff` run with the release bars, for release
1.0 and for the six-lane derivative, release 1.1. For release 1.2 the same
holds for the full-scale flag: its specification, interface and review row,
the model and cases, the bench's checks, the ECO netlist and stage, the
frozen layout, equivalence, the hand-off views, and the flag's own mutant
test. For release 1.3 it holds at 800 ps: the speed grade's specification
and review row, its constraints, the analysis of 1.2 at the new period, both
levels placed and routed afresh with the top's pin order held, flat timing
with all 96 loops, the targets, and every own check, in one
`make signoff VARIANT=1g25` run with the release bars. For release 1.4 it
holds for the spare cells and the revision register: their specification,
interface and review rows, the RTL and bench patches, the model's register
values, the revision mutants, the floorplan's fixed groups and ties, the
targets on groups, reach and ties with a test that each fails on a bad
layout, the spare list in the hand-off, and the metal-only trial at each
level signed off in full, with both levels in one
`make signoff VARIANT=1g25sp` run with the release bars.

For release 1.5 it holds for STATUS bit 3 made as metal revision 1: its
specification, interface and review rows, the RTL and bench patches, the
model's register values, the net survey, the scripted metal stage on 1.4's
rebuilt top, equivalence with every register paired, the change's own
targets with a test that each fails on a bad input, the output-held mutants,
the updated spare list and views in the hand-off, and every check of 1.4's
top, in one `make signoff VARIANT=1g25m1` run with the release bars.

For release 1.6 it holds for the low-power build of release 1.2: the
breakdown of 1.2's power before any change, the RTL patch with 19 clock gates
a tile, its specification and review rows, the lock-step comparison with 1.2
on all twelve bench runs, the clock-gate test with its mutants, both levels
placed and routed afresh in 1.2's outlines with 1.2's pins and clock
arrivals, the power windows, and the drop-in targets with a test that each
fails on a bad input, in one `make signoff VARIANT=l6lp` run with the
release bars (U6). The equivalence checker's sequential proof of the tile
against 1.2's does not decide; the lock-step comparison stands in for it, as
the specification allows.

For release 1.7 it holds for the memory set: the specification's section
with both memory maps, the write pairing, the reads of a window load and the
bounds of a job's timing, the RTL patch and the project's own model of the
macro, the review rows Q1 to Q5, the transaction comparison with release
1.6, the memory schedule test and the address-map mutants, the floorplan
judged at placement, clock tree and global route with its congestion map,
the drop estimate on the clock-tree database, the clock trunk that brings
the mean `clk` arrival within 5 ps of release 1.2's, and the drop-in targets
with their broken inputs, in one `make signoff VARIANT=l6wm` run with the
release bars on a fresh clone (U7).

For every release it holds for the core reset's minimum length: the bench's
one-cycle core reset during a result transfer, failing on the earlier RTL
(run Y0) and passing at every release's sources (Y1); the RTL change; the
ECO netlist, its generator and the ECO stage on each routed top, with each
start equal to the release's earlier layout; equivalence with the changed
RTL; the specification's and integration notes' reset paragraphs; and each
release's sign-off at both levels with the release bars on a fresh clone
(U0 to U7), every own step passing. Each top's unread-input waiver names
only the APB write-data bits above the last flag, and sign-off's `structure`
check passed with it in U0 to U7.

Open: nothing that a check fails at releases 1.0 to 1.7, and no pending list
holds a row for them or the trials. The metal-only trial's configurations
were not run on the layouts with the core reset ECO.

Known weaknesses of release 1.0, none of them a failing check:

- The sign-off command counts three mutants as survivors. Two change the
  magnitude unit's `pending` (held at 1 in the tile's draw, `step[3]`
  inverted in its term in the top's), which keeps a lane's clock gate open
  when the specification has it closed. No port shows that, so the sign-off
  bench cannot, but the project's `make lane-gates` catches both on the RTL.
  The third holds bit 1 of the window's write-beat compare at 0 for a
  position of beat 4, which then also takes beat 6; the feeder sends only
  beats 0 to 4 at LANES = 4, so nothing can see it (`make window-survivor`
  runs every bench run on it).
- The top's hold margin at FF is 1.9 ps, on the path from `scan_in[8]` into
  the first flop of the `pclk` chain, which leaves little for a later change.
- Flat timing runs in the layout tool's timer, which reads a tile's worst path
  10.7 ps slower than the tile's sign-off: 5.2 ps come from the flow's own
  extraction and the rest from the timer taking a gate's inputs as switching
  together. Its port paths count their budgets from the engine's mean clock
  arrival, tiles included, 22.8 ps later than the top's sign-off does.
- The tile's views are written from the flow's extraction, and with it they
  read every path through the tiles' pins no better than flat timing. Against
  the sign-off command's extraction they read the worst such paths at most
  3.2 ps (setup) and 1.1 ps (hold) better, on paths with 358 ps and 45 ps of
  slack.
- The stand-alone SDC files of the hand-off are up to 40.7 ps pessimistic on
  the top's outputs, since a number cannot carry the clock reconvergence
  credit of a reference register.
- The drop analysis assumes a chip grid that feeds the top every 25 um along
  each M9 strap, and adds 6 mW to each 256x128 SRAM and 4 mW to each 256x64
  SRAM; the integration must provide at least that. The specification gives
  the whole 3% drop budget to the tile and the top, so it leaves nothing for
  the chip's grid above the feed points; the drops reached leave 1.13% on VDD
  and 1.36% on VSS (`doc/integration.rst`, section Power).
- The SRAMs have only a typical timing view, so they take twice the cell
  derate at every corner, and the figures that depend on them are estimates.

Known weaknesses of release 1.1, none of them a failing check; those of 1.0
on flat timing, the tile's views, the stand-alone SDC, the drop assumptions
and the SRAMs' typical view hold for it too:

- The sign-off command counts four mutants as survivors. Three keep a lane's
  clock gate open when the specification has it closed (tile: lane 5's gate
  enable stuck at 1 and `pending` stuck at 1; top: `step[5]` inverted in the
  pending term). No port shows that, but `make lane-gates` catches all three
  kinds on the RTL at LANES = 6, and at LANES = 4. The fourth is 1.0's window
  survivor: a beat-4 compare that also takes beat 6. `make window-survivor`
  shows that none of the twelve bench runs catches it at either width, and
  that the feeder sends beats 0 to 5 at LANES = 6, so beat 6 never reaches a
  tile and nothing can see it.
- The tile's hold margin at FF is 7.2 ps, on a scan path between two window
  rows, and flat timing's at FF is 7.5 ps, which leaves little for a later
  change.
- The drops reached leave 1.25% on VDD and 1.37% on VSS for the chip's grid,
  where the specification's shares leave nothing.

Known weaknesses of release 1.2, none of them a failing check; those of 1.1
hold for it too:

- Releases 1.1 and 1.2 read the same ID, so software cannot tell from the
  registers whether bit 6 exists. The change request asked for the flag
  alone, so the ID was left as it is (integration notes, Releases).
- The flag covers the whole engine, not one image: it tells that some word
  of 2^32 - 1 was taken since the last clear, not which image it belonged to.
- The sign-off command's draw of 30 mutants put none in the flag's logic;
  the project's `make full-scale-mutants` catches all ten of its own faults
  there. The bench's new tests run inside the saturation run, since a bench
  may have twelve runs and the variant had twelve.
- An APB reset while a clear crosses abandons the clear, and whether the
  core applied it is not pinned down by the bench, for bit 6 as for the
  others; the integration notes tell software to repeat the write.
- The flag's logic reads the output register's `m_axis_tvalid`, so the
  hand-off check's path out through that port has 21.0 ps less setup slack
  than in 1.1 (+672.7 ps). The shift mode's worst path is now the new
  crossing from the clear mask into the flag, +176.1 ps against its bound.
- The sign-off command counts 250 rerouted nets, seven more than the 243
  that the ECO stage rerouted on purpose: the router redrew a few nets
  beside the new cells, which the stage does not hold.

Known weaknesses of release 1.3, none of them a failing check; those of 1.2
hold for it too:

- The worst path at the top and flat is the stream port `m_axis_tready` into
  the FULL_SCALE flag, +26.9 ps at sign-off and +6.2 ps flat. The placer put
  the flag at the west end of the spine, beside the APB registers that clear
  it, while `m_axis_tready` enters at the east edge, so the path crosses the
  die through six repeaters after the 400 ps that the comparator's budget
  takes. A register beside the output would remove it, at the cost of an RTL
  change that the speed grade did not need.
- The tile's hold margin at FF is 5.9 ps at sign-off and flat timing's is
  5.8 ps, both on scan paths between neighbouring registers, less than in
  1.1 (7.2 and 7.5 ps).
- At the top the tiles' registers arrive 21.9 ps (SS) and 13.4 ps (FF) after
  the mean of the top's own registers, against 8.8 and 4.6 ps in 1.1. The
  paths between the levels keep at least +88.2 ps, and sign-off's port
  skew check passes with 11.9 ps, but the top's tree is less balanced
  against the tiles than in 1.1.
- Both outlines grew with the cells that synthesis spent on the shorter
  period: the tile by 1.8% and the top by 1.6% of die area. The top's pins
  keep 1.2's edges and order, but their positions move with the spine by
  1.152 um and the east edge by the die's width.
- The drop at the top rose to 1.74% on VDD with the scaled SRAM power, which
  leaves 0.94% on VDD and 1.14% on VSS of the 3% for the chip's grid (1.2:
  1.25% and 1.37%).
- The power and drop figures rest, as before, on the SRAMs' assumed power and
  typical-only timing view.

Known weaknesses of release 1.4, none of them a failing check; those of 1.3
hold for it too, but for the flag's place, the missing spare cells and the
ID that could not tell the releases apart, which 1.4 closes:

- Flat timing's worst path stays at +6.2 ps. Moving the FULL_SCALE flag by
  the output gained it 51.8 ps flat, but `m_axis_tready` into the output
  FIFO's data registers, whose clock arrives 69 ps before the one that the
  400 ps budget is counted from, now sets the same figure.
- The `pclk` tree's insertion delay rose from 77 to 247 ps at SS, because
  the first stage of the flag's `pclk` synchroniser stands beside the flag
  in the east strip. The APB budget is 4 ns and the port registers are
  within 0.9 ps of their mean, so no check is near its limit.
- The tile's hold margin at FF fell from 5.9 to 5.1 ps, on a scan path
  between neighbouring registers.
- A spare is an RVT x1 or x2 cell. A fix across a tile port budget or on the
  spine can need several in a row, and the 50 um reach at the top was met
  with 41.3 um, so some fixes will need two groups.
- The spare flops sit on the scan chains, so a metal change that uses one
  changes what the chain shifts through that flop; the scan patterns must be
  regenerated for each metal revision.
- The targets check counts reach from each cell's centre to its group's
  centroid, not to the nearest free spare of the kind a fix needs.
- In the tile's metal-only trial, sign-off's `equiv` and `rtl` checks have
  no register to pair the cloned flop with, so its configuration lists it
  under `[[retimed]]` and the clone's two loads rest on those checks' random
  runs, not on a proof (runs/metal_trials_m1.rst).
- The kit has no antenna rules, so the trials' antenna count of 0 shows
  nothing about mending an antenna fault by layer changes; none arose.

Known weaknesses of release 1.5, none of them a failing check; those of 1.4
hold for it too, but for the metal-only change that 1.4 could not yet show:

- Flat timing's worst path fell from +6.2 to +1.9 ps, and the top's worst
  is +32.3 ps on the same path, `m_axis_tready` into the output FIFO's
  data: the sample's NOR2 loads the buffered ready about 12 um away, which the
  net survey predicted (+1.7 ps flat from its estimate, run N1). The change
  takes the ready after its input buffer as the plan asks; no other net
  carries the ready alone.
- The crossing to `pclk` could not be held to M6 and M7 by the metal stage:
  with those layers given, the router's guides lay there but its wires still
  ran on M4, and in one stretch the crossing missed its 800 ps bound. The
  second core register in spine group 15 fixes that with 307 ps to spare, at
  the cost of one more core cycle before the synchroniser, which the
  specification states. The crossing runs mostly on M4 and M5.
- The sample flop's hold at FF rests on six delay cells of group 20, which
  leaves that group with nine of its 16 cells (no buffer or inverter) for a
  later fix beside the output FIFO; groups 21 and 22 are 80 um north and
  south of it.
- The read select and the read value bit are named by their generated nets
  (`_08551_`, `_08643_`) in the edits, which check each net's pins before
  they move it; a first reading took REVISION's decode for STATUS's, and only
  sign-off's equivalence caught it (run O1).
- STATUS `[3]` has no reset: after power-up or a scan test it can read 1
  until both clocks have run with the stream idle, and the bench's check of
  a read that arrives too early rests on the exact core cycle that the
  synchroniser samples, which one of its patterns hits nine times.
- Four spare flops now carry function on the scan chains, so scan patterns
  made for 1.4 expect the wrong values there and must be regenerated.

Known weaknesses of release 1.6, none of them a failing check:

- The equivalence checker's sequential mode does not decide release 1.6's
  tile against 1.2's from reset (exit 2 after its 600 to 900 s budget, with
  clock gates read as cells or as enables), so "cycle for cycle" rests on the
  lock-step comparison, as the specification allows. That comparison samples
  the ports 1 ps after each clock edge, so a glitch between edges would pass,
  and both engines' SRAM models idle alike.
- The clock-gate test cannot see a register moved from its gated clock to the
  free one, which leaves every enable as it is. A mutant that opens the shift
  gate on `res_request` is equivalent under this bench, because the top only
  requests while the tile waits.
- Sign-off's mutant draw of the tile left three survivors. Two are
  power-only and are 1.2's lane gates: lane 5's enable held at 1 and the
  magnitude unit's `pending` held at 1; `make lane-gates` catches both
  (mutants `last_enable_held` and `pending_held`). The third holds bit 1 of a
  window row's write-beat compare at 0 for a position of beat 5, which then
  also takes beat 7, which the feeder never sends; the window-survivor probe
  was not run on it.
- The tile's insertion delay grew from 183.0 to 194.8 ps at SS, its gated
  registers now behind a gate, so its registers arrive 13.1 ps after the
  top's mean where 1.2's arrived 8.7 ps after. Flat timing covers the paths
  between them (+14.2 ps).
- The top's hold margin at FF is +4.0 ps (1.2: +11.3 ps), on an input port
  into the stream input's skid register, and flat timing's is +4.1 ps there.
- The top's static drop rose from 1.48% to 2.07% on VDD, against a budget
  of 2.2%, although its power fell: the worst place is a `clk` tree buffer
  beside the kernel SRAMs in the tree built afresh. It leaves the chip's grid
  0.65% where 1.2 left 1.25%.
- The tile's branch coverage misses one branch: under its gate the snapshot
  is clocked only when it loads, so its hold branch is never taken (98.0%).
- The top's mean arrivals rest on the root sizes and a hand-placed `pclk`
  level chosen from tables of stage estimates (runs K1 to K5); routed figures
  differed from the estimates by up to 3.6 ps, so any change of the top's
  netlist or floorplan must be measured again.
- The change was judged on the routed tile, since the flow reaches routing in
  80 s here, not at placement and clock tree as the plan asks.
- The engine's power windows add eight times the tile bench's figure for the
  same window to the top's own cells and the SRAMs, and the two benches
  differ; for the saturation run the tile bench runs one case and the top's
  three. Cells that no register owns are shared among units in proportion in
  the breakdown.
- The SRAMs' 65.6 mW is 40 mW stated in the limits and 24.5 mW of Liberty
  power charged on every clock edge; neither follows accesses, so the engine's
  figure overstates what a real memory would draw.

Known weaknesses of release 1.7, none of them a failing check:

- The mean `clk` arrival is within its target by 0.4 ps at SS and 0.9 ps at
  FF; the core reset ECO's three registers, on the core reset register's
  leaf, took 0.3 and 0.2 ps of the margin. The top's registers follow the
  tile's, whose view holds 13 ps more insertion delay than release 1.2's,
  and only the wider trunk wins that back, so a change to the tree, its
  repairs or the tile's view can move the mean past 5 ps. The trunk's width
  was chosen from four trials (C6 to C9).
- The drop estimate on the clock tree takes one switching activity for every
  data net (0.1 a cycle) and the tiles' signed-off power as a whole, and
  reads 0.2 to 0.3 points above sign-off's routed figure; it was not
  calibrated instance by instance.
- With the wider trunk the global router's first routes were short by 12,694
  tracks against C4's 1,558, which the three nets alone do not explain; the
  router ended with no overflow and detailed routing with no violation.

- The transaction comparison pairs quiet APB reads by address in bench order,
  because the bench polls STATUS from two threads and the number of reads
  differs between the engines; most quiet reads come at the end of a run.
- At six lanes only column 30 straddles, so the straddle test's threshold can
  move from 28 to 29 unseen by the bench; the memory schedule test's read
  count would see a straddle taken away but was not run on that mutant.
- The memory schedule test bounds the first pass with the stream writing at
  808 + W cycles, but no run writes at full rate through a whole load (the
  most was 36 writes), so the 1,608-cycle figure is derived, not measured.
  Jobs that wait behind another are not bounded.
- Tile 7's beat 5 now takes samples 32 and 33 where 1.6 took samples 0 and 1
  for the positions past sample 63, which no lane uses; the comparison shows
  the results unchanged.
- The SRAMs' stated 12 mW each is an estimate (Q4), and their Liberty power
  does not follow accesses.

Known weaknesses of the core reset's minimum length, in every release, none
of them a failing check:

- The bench applies a one-cycle core reset at one moment only, 15 cycles
  before a job's first output beat, while the first tile sends its result
  bytes. Resets of two and three cycles, and other moments of a transfer,
  of a tap or of a window load, rest on the reasoning that any reset now
  acts as one of at least four cycles, which the bench's longer resets
  cover; no sweep over lengths and moments was run.
- A short core reset now ends later: after a one-cycle reset
  `s_axis_tready` rises at the 6th `clk` edge after `rst_n` is sampled
  high, the interface's bound (probe Y4, which is not committed).
- The change adds three flops to core chain 7 in every release, so scan
  patterns must be made again from the new netlists.
- Releases 1.4 and 1.5 carry the change in new cells, not in 1.4's spare
  cells, so 1.4's base layers change with it; 1.5 stays a metal-only change
  of the new 1.4.
- In release 1.7 the three flops on the core reset register's clock leaf
  took 0.3 ps (SS) and 0.2 ps (FF) of the mean `clk` arrival's margin.

## Using it

You need the installed tools of this machine: the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator, Python 3, and
the sign-off command `signoff`, which judges every level and is the only
judge of sign-off. The synthesis, layout, simulation and equivalence tools,
their versions and the steps that each runs are described in
[tools/README.rst](tools/README.rst).

The test command is:

    make ci

It runs, for release 1.7, the latest release, the sign-off command's lock,
design, bench, coverage and mutant checks at both levels: the tile, which is
release 1.6's, on release 1.2's tile bench with its own draw of mutants, and
1.7's top on 1.2's full-scale bench. It synthesizes the tile, takes it
through global placement with a check of every stage's findings
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), proves the placed netlist equal to the RTL, holds the
placed tile to the floorplan and scan targets, synthesizes 1.7's top, runs
the early sign-off checks at both levels, the clock-gate test, the
transaction comparison with release 1.6, the memory schedule test and the
address-map mutants. Every release's sources are frozen: CI holds each
one's expanded RTL, bench, cases and plusargs to the digests in
`runs/release_sources.txt` (`make source-digests`), and leaves the benches,
mutants and early checks of releases 1.0 to 1.6 to their own `make signoff`
and every release's layouts to `make layouts-1.0` to `make layouts-1.7`. CI also leaves every
layout beyond global placement, the sign-off command's layout, timing and
deck checks, flat timing, the targets, the power measurement, the sequential
proof and the other own checks to `make signoff`.

The steps run in three lanes side by side (`scripts/ci.sh`): the tile's
sign-off checks with 6 jobs, the top's with 6, and the flow, digest, gate,
comparison, schedule and address-map steps with 3, 15 in all. The jobs go to the sign-off command's
simulations and to synthesis, layout and equivalence threads. Each step's
log is `build/ci/STEP.log`, and the run prints each step's verdict and time,
the lanes' times and the count of passed and failed steps. On a fresh clone
of commit 34f5bcf with an empty `HOME` and build folder, and no other run of
the project on the 15-core machine, `.ci/run` took 510 s, 8.5 minutes, with
14 of 14 steps passed: the top's lane 504 s (its mutants most of it), the
flow's 248 s and the tile's 136 s. The 30 minutes asked for are met.
`.ci/run` installs what it needs and calls it.

To rebuild both levels from the committed files and sign them off:

    make signoff

It synthesizes both levels, builds the tile to GDS and its views and then the
top on them, at 8 threads (the layouts repeat exactly at that count), runs
the sign-off command on the tile and then on the top, each into its own
folder under `build/signoff/`, and runs the project's own checks on the same
layouts meanwhile. It ends with a summary of every verdict in
`build/signoff_run/summary.txt` and fails on any failure, missing report or
unparsed line. Releases 1.0's and 1.1's runs took 50 and 59 minutes on 15
cores, two side by side (U0, U1), and the others 57 to 70 minutes with three
side by side (U2 to U7), most of it in the sign-off command's simulations
and DRC deck. `SIGNOFF_FLAGS` passes options to the sign-off
command: `--record` by default, `--release` for a release.

`VARIANT=l6` selects the six-lane derivative for every target: it builds into
`build/l6/`, reads `rtl/l6/engine_config.sv`, the cases in `tests/cases_l6/`
and the configurations `signoff/lane_tile_l6.toml` and
`signoff/aerial_engine_l6.toml`, and draws into `runs/pictures/l6/`. With no
variable every target builds release 1.0 as it always did. The derivative's
release run is

    make signoff VARIANT=l6 SIGNOFF_FLAGS=--release

which writes its summary to `build/l6/signoff_run/summary.txt`, and

    make layouts-1.0

rebuilds 1.0's layouts and compares their DEF and GDS with the digests in
`runs/release_1.0_layouts.txt`, those of the layouts that run U0 signed off
(a GDS is compared without the dates that its writer stamps into its
headers). `make layouts-1.1` to `make layouts-1.7` do the same for the later
releases against `runs/release_1.1_layouts.txt` to
`runs/release_1.7_layouts.txt`.

`VARIANT=l6eco` selects release 1.2. It takes the tile and the ECO's start,
1.1's routed top, from `build/l6/` through a make of `VARIANT=l6`, builds
copies of `rtl/` and `tb/` with the patches in `eco/`, reads
`rtl/l6eco/engine_config.sv`, the cases in `tests/cases_l6eco/` and the
configurations `signoff/lane_tile_l6.toml` and
`signoff/aerial_engine_l6_eco.toml`, and builds into `build/l6eco/`.
`make eco VARIANT=l6eco` runs the ECO stage, and the release run is

    make signoff VARIANT=l6eco SIGNOFF_FLAGS=--release

`VARIANT=1g25` selects release 1.3, the speed grade. It builds copies of
`rtl/` and `tb/` with the patches in `eco/` as release 1.2 does, reads
`rtl/l6eco/engine_config.sv`, the cases in `tests/cases_l6eco/`, the
constraints in `constraints/1g25/` and the configurations
`signoff/lane_tile_1g25.toml` and `signoff/aerial_engine_1g25.toml`, and
builds both levels into `build/1g25/`. It first builds release 1.2's routed
top through a make of `VARIANT=l6eco`, because the top's floorplan takes its
pins from it, and sign-off compares each level's pin order with 1.1's tile
and 1.2's top. The release run is

    make signoff VARIANT=1g25 SIGNOFF_FLAGS=--release

and `make layouts-1.2` rebuilds 1.2's layouts and compares them with
`runs/release_1.2_layouts.txt`.

`VARIANT=1g25sp` selects release 1.4. It builds copies of `rtl/` and `tb/`
with 1.2's patches and then those in `eco/revision/`, reads the constraints
in `constraints/1g25/`, the bench's expected ID and REVISION in
`tests/registers_1g25sp.hex` and the configurations
`signoff/lane_tile_1g25sp.toml` and `signoff/aerial_engine_1g25sp.toml`,
and builds both levels into `build/1g25sp/`. It first builds release 1.3's
routed levels through a make of `VARIANT=1g25`, because the top's floorplan
reads its pins from 1.3's routed database and sign-off compares each level's
pin order with 1.3's. The release run is

    make signoff VARIANT=1g25sp SIGNOFF_FLAGS=--release

and `make layouts-1.3` rebuilds 1.3's layouts and compares them with
`runs/release_1.3_layouts.txt`.
`make VARIANT=1g25sp metal-trials` makes the metal-only trials on 1.4's
routed levels into `build/1g25sp_metal/`, and each is signed off on its own
configuration:

    signoff run signoff/lane_tile_1g25sp_metal.toml
    signoff run signoff/aerial_engine_1g25sp_metal.toml

`make VARIANT=1g25sp handoff` also writes `spare_cells.txt`, every spare
cell and revision tie with its place, for the next metal change.

`VARIANT=1g25m1` selects release 1.5, metal revision 1 of release 1.4. It takes
the tile and the change's start, 1.4's routed top, from `build/1g25sp/`
through a make of `VARIANT=1g25sp`, builds copies of `rtl/` and `tb/` with
1.4's patches and then those in `eco/output_held/`, reads the bench's
expected registers in `tests/registers_1g25m1.hex` and the configurations
`signoff/lane_tile_1g25sp.toml` and `signoff/aerial_engine_1g25m1.toml`, and
builds the changed top into `build/1g25m1/` with the edits of
`eco/output_held/metal_revision_1.tcl` (`flow/metal_eco.tcl`).
`make VARIANT=1g25m1 net-survey` lists, on 1.4's routed top, the nets and
spare cells that the change needs and times the edits on placement
estimates. The release run is

    make signoff VARIANT=1g25m1 SIGNOFF_FLAGS=--release

and `make layouts-1.4` rebuilds 1.4's layouts and compares them with
`runs/release_1.4_layouts.txt`.
`make VARIANT=1g25m1 handoff` writes the top's views again and the spare list
with a column that marks the spares in use.

`VARIANT=l6lp` selects release 1.6, the low-power build of release 1.2. It
builds copies of `rtl/` and `tb/` with 1.2's patches and then
`eco/low_power/low_power_rtl.patch`, reads the configurations
`signoff/lane_tile_l6lp.toml` (the tile on 1.2's tile bench, with
`tests/cases_l6`) and `signoff/aerial_engine_l6lp.toml` (the top on 1.2's
full-scale bench, with `tests/cases_l6eco`), and places and routes both
levels afresh into `build/l6lp/` at 888.8 ps. The tile takes 1.2's outline
from 1.2's routed tile and the top 1.2's pins from 1.2's routed top, both
rebuilt through makes of `VARIANT=l6` and `VARIANT=l6eco`; the top's clock
roots and the `pclk` tree's middle level are set in `flow/low_power.mk`. The
power windows time the sign-off runs' own parasitics, so `make power-windows`
and the drop-in targets follow a sign-off run of each level. The release run
is

    make signoff VARIANT=l6lp SIGNOFF_FLAGS=--release

and `make layouts-1.5` rebuilds 1.5's layouts and compares them with
`runs/release_1.5_layouts.txt`.

`VARIANT=l6wm` selects release 1.7, release 1.6 with three 256x256 SRAMs. It
builds copies of `rtl/` and `tb/` with 1.2's and 1.6's patches and then
`eco/wide_memory/wide_memory_rtl.patch`, simulates the macro with
`tb/fakeram7_256x256.sv`, and places and routes the top afresh into
`build/l6wm/` over release 1.6's tile, which a make of `VARIANT=l6lp` builds
(`flow/wide_memory.mk`). The top is signed off on
`signoff/aerial_engine_l6wm.toml` and the tile on
`signoff/lane_tile_l6lp.toml`, and `make layouts-1.6` rebuilds release 1.6's
layouts and compares them with `runs/release_1.6_layouts.txt`.
`make layouts-1.7` rebuilds release 1.7's layouts and compares them with
`runs/release_1.7_layouts.txt`. The top's clock trunk, its three upper hops
from the `clk` port, is routed at triple width and double spacing
(`CLOCK_TRUNK_LEVELS` in `flow/wide_memory.mk`).

Other targets:

| target | what it does |
|---|---|
| `make cases` | writes the bench's cases from the reference model |
| `make count` | trial synthesis of the tile at LANES = 4, 5 and 6 and of the top |
| `make layout` | both levels through detailed placement, their checks and pictures |
| `make feed-points` | writes the top's supply feed points for the drop analysis from its routed DEF |
| `make route-lane_tile gds-lane_tile views-lane_tile route-aerial_engine gds-aerial_engine pictures PNR_THREADS=8` | both layouts, their GDS, the tile's views and the pictures, as `make signoff` builds them |
| `make scan-check-lane_tile scan-check-aerial_engine` | simulates a shift through every scan chain of the finished netlists |
| `make flat-timing` | flat timing of the engine with the loop report |
| `make targets` | SLVT share, tile utilization and channels; for `VARIANT=1g25sp` also the spare groups, their reach and the revision ties; for `VARIANT=1g25m1` also the change's cells, nets, spares used, crossing slack and mask layers; for `VARIANT=l6lp` also the drop-in targets against release 1.2 |
| `make targets-broken-eco VARIANT=1g25m1` | runs the change's targets on 13 broken inputs, each of which must fail |
| `make output-held-mutants VARIANT=1g25m1` | runs the bench's output-held, APB and reset runs on the RTL, and sees them fail on nine faults of STATUS bit 3 and the metal revision |
| `make net-survey VARIANT=1g25m1` | the nets and spares that release 1.5's change reads on 1.4's routed top, with the edits timed on placement estimates |
| `make targets-broken VARIANT=1g25sp` | runs the spare and tie targets on ten broken copies of the layouts, each of which must fail |
| `make revision-mutants VARIANT=1g25sp` | runs the bench on the RTL and on the metal trial's RTL, and sees it fail on twelve faults of ID and REVISION |
| `make registers VARIANT=1g25sp` | writes the bench's expected ID and REVISION from the reference model |
| `make four-state` | four-state simulation: no control output unknown after reset |
| `make lane-gates` | runs the bench on the RTL with a checker that every lane clock gate closes once its tile is idle, and sees it fail on four faults |
| `make window-survivor` | a probe: runs every bench run on the window's beat-4 survivor and reports how many catch it and the highest beat that reaches a tile |
| `make placed-paths` | names the placed tile's tap path into the lanes' multipliers and every field-accumulator loop with its slack |
| `make placed-pictures` | draws both placed levels into the variant's pictures |
| `make layouts-1.0` to `make layouts-1.7` | rebuild a release's layouts and compare them with those of its release run |
| `make reset-mend-picture` | draws release 1.0's top with the core reset ECO's cells and wires, and the area around the core reset register, into `runs/pictures/reset_mend/` |
| `make transactions VARIANT=l6wm` | runs all twelve bench runs on release 1.6's and 1.7's engines, each on its own, and compares every output beat and quiet APB read, with each job's first-pass and last-row cycles side by side; `transactions-broken` sees it fail on a mutant and an edited log |
| `make memory-schedule VARIANT=l6wm` | counts the macro writes and the reads of each window load and checks the first-pass bound on five runs, and sees it fail on six cycle-only mutants |
| `make address-map-mutants VARIANT=l6wm` | runs the bench on eleven faults of the new address maps, each of which it must catch |
| `make cts-drop VARIANT=l6wm` | estimates the top's static drop on its clock-tree database and on the routed top, with the timer's cell power, the tiles at their sign-off power and the SRAMs at the limits' figure; `cts-drop-broken` sees it fail with the supply fed in one corner |
| `make targets-broken-drop-in VARIANT=l6wm` | runs release 1.7's drop-in targets on ten broken inputs, each of which must fail |
| `make congestion-picture sram-end-picture VARIANT=l6wm` | draws the global route's congestion on the top's clock-tree stage and the routed SRAM end |
| `make power-gates VARIANT=l6lp` | runs the bench's workload and core-reset runs with a checker that each of release 1.6's 19 new clock gates a tile opens only in the cycles its registers load, and sees it fail on 11 mutants |
| `make lockstep VARIANT=l6lp` | runs all twelve bench runs with release 1.2's renamed engine beside release 1.6's, every output port compared at every clock edge, then on a tile whose results leave one cycle late, which must mismatch |
| `make sequential-equivalence VARIANT=l6lp` | release 1.6's tile against release 1.2's at its ports from reset, registers unpaired; it does not decide (exit 2) |
| `make power-breakdown power-loads power-windows VARIANT=l6lp` | the power of sign-off's runs by class and unit, each register group's share of loading cycles, and the power of the whole workload run, its streaming part and the impulse and saturation runs; `VARIANT=l6eco` measures release 1.2 (run B1) |
| `make targets-broken-drop-in VARIANT=l6lp` | runs release 1.6's drop-in targets on nine broken inputs, each of which must fail |
| `make source-digests` | holds the released designs' expanded sources, benches and cases to `runs/release_sources.txt` |
| `make eco VARIANT=l6eco` | the ECO stage on 1.1's routed top, with `gds-aerial_engine` its GDS |
| `make route-aerial_engine` (any variant that places its top) | the top placed and routed from its sources without the core reset change (`build/VARIANT/aerial_engine/start_final.odb`), then the change made on it as an ECO (`flow/reset_mend.mk`), and the sources as they are synthesized into `synth/` for sign-off |
| `make eco-neutral` | applies the RTL patch with FULL_SCALE at 0 and checks that both earlier tops synthesize from it byte for byte |
| `make full-scale-mutants VARIANT=l6eco` | runs the bench's full-scale run on the patched RTL and sees it fail on ten faults of the flag's logic |
| `make speed-grade-analysis` | times release 1.2's routed levels at 800 ps, per level and flat, and counts the failing paths by class (run A1); with `ANALYSIS`, `ANALYSIS_TILE` and `ANALYSIS_TOP` it times other layouts, as runs A2 to A4 did |
| `make frozen-starts VARIANT=1g25` | builds 1.1's routed tile and 1.2's routed top, which the speed grade's pins and `frozen` check read; with `VARIANT=1g25sp`, 1.3's routed levels |
| `make handoff` | writes the hand-off views and their manifest into `build/handoff/` |
| `make handoff-check` | reads the top's LEF and Liberty as an integrator would, times a path into and out of the engine, and compares pins with the netlist; `make handoff-check-broken` runs it on a LEF with a pin removed, which must fail |
| `make tile-context` | times tile paths alone, on the tile's view at the top and flat, after a sign-off run of each level |

Build results go to `build/`, which may be a link to a cache folder. A stage is
rebuilt when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/l6/` and `rtl/l6eco/` hold the derivatives' configuration packages |
| `eco/` | release 1.2's patches to the RTL and the bench, and its ECO netlist with the script that writes it; in `eco/reset_mend/` the core reset change as a patch and its ECO netlist with the script that writes it; in `eco/revision/` release 1.4's patches, the metal trial's RTL patch and the trials' edits; in `eco/output_held/` release 1.5's patches and its metal edits; in `eco/low_power/` release 1.6's RTL patch; in `eco/wide_memory/` release 1.7's |
| `designs/` | the design descriptions of the tile and of the derivatives' levels, beside `design.json` of the top |
| `tb/`, `tests/` | the testbench, its SRAM and clock-gate models, the generated cases of each width and of release 1.2, the four-state test, the lane clock-gate test, the full-scale, revision and output-held mutants, the broken-input tests of the targets and the window-survivor probe; release 1.6's clock-gate test, lock-step comparison and power measurement; release 1.7's macro model, transaction comparison, memory schedule test and address-map mutants |
| `model/` | the reference model and the case generator |
| `constraints/` | SDC of each level by mode (`func`, `shift`), and the speed grades' at 800 ps in `constraints/1g25/` |
| `flow/`, `scripts/` | the stage scripts and make rules, and the project's own checks |
| `signoff/` | the sign-off configurations and the specification's limits |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | the run table, run records, report excerpts and pictures |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
