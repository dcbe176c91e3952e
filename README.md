# Unakite-AIG aerial-image engine

The aerial-image engine computes the reference image of a photomask by Abbe
summation, for a mask inspector's reference-image accelerator. It takes a
kernel set of 16 illumination source points and jobs of mask rows 64 samples
wide over a 128-bit AXI4-Stream input, and returns one row of 32-bit
intensities for every 16 mask rows on a 128-bit AXI4-Stream output, with APB
registers for control and status. It is built on ASAP7 at 1.125 GHz as eight
hardened lane tiles (`lane_tile`) under a top (`aerial_engine`) with its own
logic and eight SRAMs, 272,783 cells placed in all.

![routed top level](runs/pictures/aerial_engine_routed.png)

Both levels are **signed off**: the sign-off command's full runs on the
routed layouts of commit 7de3828 end in `SIGNOFF PASS` for `lane_tile` (27
checks passed) and for `aerial_engine` (29 checks passed, with the tile's run
read by its `levels` check), with nothing on a pending list. The layouts, GDS
and the tile's views are handed over as built from that commit.

**RTL freeze** is declared at commit 5897797, the last RTL change, which wired
the tiles' scan chains in the top's RTL after sign-off's equivalence checks
failed on them (run R1). A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Targets and results

Runs are named as in [runs/runs.rst](runs/runs.rst), where each decisive run
has a record; R2 is the run on commit 7de3828, whose layouts the sign-off runs
judged. Slack is at SS (0.63 V, 100 C) unless a corner is named, with 5%
on-chip variation and 27 ps of setup uncertainty.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, tile | 888.8 ps at every corner, both modes | setup +23.5 ps, hold +6.0 ps at FF (sign-off) | R2, 7de3828 |
| core clock, top | 888.8 ps at every corner, both modes | setup +101.4 ps, hold +1.9 ps at FF (sign-off, on the tile's views) | R2, 7de3828 |
| core clock, flat | the engine timed flat | setup +12.8 ps; hold +20.3 ps at SS, +2.5 ps at FF | F2, 7de3828 |
| accumulator loops | each tile's worst field-accumulator loop, no exception | setup +46.4 ps, hold +132.5 ps at SS and +59.1 ps at FF in each of the 8 tiles | F2, 7de3828 |
| throughput | at most 256 cycles per source point | 256 (bench `test=workload`) | R2, 7de3828 |
| pixels per pass | 48 planned (LANES = 6) | 32 (LANES = 4, chosen by the sizing rule) | R2, 7de3828; T1 |
| bit-exact output | the model, word for word | 12 of 12 bench runs pass, on the RTL and on both levels' netlists | R2, 7de3828 |
| tile size | about 24,000 cells (ceiling 48,000) | 29,220 cells at LANES = 4 | R2, 7de3828 |
| top's own logic | about 12,000 cells (ceiling 24,000) | 10,486 cells | R2, 7de3828 |
| tile utilization | 58% | 57.7% routed | R2, 7de3828 |
| outlines | tile 1.5:1, top 2:1 | tile core 76.8 x 115.0 um (1.497:1), top die 486.5 x 243.3 um (2:1) | R2, 7de3828 |
| channels between tiles | at most 12 um | 8.0 um between columns, 12.0 um spine | R2, 7de3828 |
| SLVT share | at most 32% of cells | tile 6.4%, top 8.4%, engine 6.5% | R2, 7de3828 |
| static IR drop | 0.8% in the tile, 2.2% at the top | tile 0.29%; top 1.58% (VDD), 1.36% (VSS) | R2, 7de3828 |
| clock trees | tiles' registers meet the top's | tile insertion 178.3 ps at SS, 112.1 ps at FF (mean, spread 19.1 and 13.3 ps); at the top the tiles' registers arrive 23.6 ps (SS) and 15.6 ps (FF) after the top's mean | R2, 7de3828 |
| scan | 4 chains in a tile; 8 `clk` chains through the tiles and 1 `pclk` chain at the top | tile chains of 1,818 to 1,820 flops; top chains of 7,624 to 7,633 flops and 194; every chain shifts in order | R2, 7de3828 |
| coverage | 90% of lines and branches | 99.7% of lines and 99.2% of branches at the top, 100% and 100% of the tile's | R2, 7de3828 |
| mutants | 85% of 30, 70% of 20 in control | tile 96.7% and 95.0%; top 100% and 95.0% | R2, 7de3828 |
| power | recorded | tile 7.67 mW, top 134.0 mW, 127.0 mW of it in the macros (eight tiles at 7.67 mW each, and the SRAMs), on the bench's workload | R2, 7de3828 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF PASS | R2, 7de3828 |

The sign-off command's reports are excerpted in
[runs/signoff_r2.rst](runs/signoff_r2.rst).

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model, the RTL at full size and its freeze, the
self-checking testbench, the choice of LANES, the constraints of both modes,
scan, clock trees, routing, fill and GDS at both levels, the tile's views,
flat timing, the project's own target checks and the four-state simulation.

Open: nothing that a check fails. The top's hold margin at FF is 1.9 ps on
the tile's views and 2.5 ps flat, which leaves little for a later change.

Known weaknesses, none of them a failing check:

- Two mutants survive in the tile's draw and one in the top's (run R2). One
  holds bit 1 of the window's write-beat compare at 0 for the last samples of
  one row, which differs only for beats 6 and 7, which the feeder never sends
  at LANES = 4. The other two change the magnitude unit's `pending` (held at
  1 in the tile's draw, `step[3]` inverted in its term in the top's), which
  sets how long the lane clock gates stay open; read from the RTL, that
  changes power only (no proof was run).
  None is visible at the engine's ports, and the bench checks only ports,
  since it also runs on the netlists.
- The drop analysis assumes a chip grid that feeds the top every 25 um along
  each M9 strap, and the SRAMs at the plan's 6 mW and 4 mW; the integration
  must provide at least that.
- The SRAMs have only a typical timing view, so they take twice the cell
  derate at every corner.

## Using it

You need the installed tools of this machine: the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator, Python 3, and
the sign-off command `signoff`, which judges every level and is the only
judge of sign-off. The synthesis, layout, simulation and equivalence tools,
their versions and the steps that each runs are described in
[tools/README.rst](tools/README.rst).

The test command is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
synthesizes the tile, takes it through global placement with a check of every
stage's findings (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), proves the placed netlist equal to the
RTL, holds the placed tile to the floorplan and scan targets, synthesizes the
top, and runs the early sign-off checks at both levels. It takes about 12
minutes on 15 cores. `.ci/run` installs what it needs and calls it.

To build and sign off both levels from the committed files:

    make route-lane_tile gds-lane_tile views-lane_tile route-aerial_engine gds-aerial_engine pictures PNR_THREADS=8
    signoff run signoff/lane_tile.toml -j 5
    signoff run signoff/aerial_engine.toml -j 8

The layouts take a few minutes at 8 threads and repeat exactly at that thread
count; each sign-off run takes 15 to 45 minutes, most of it in the DRC deck.
The tile's run must pass before the top's, whose `levels` check reads it.

Other targets:

| target | what it does |
|---|---|
| `make cases` | writes the bench's cases from the reference model |
| `make count` | trial synthesis of the tile at LANES = 4, 5 and 6 and of the top |
| `make layout` | both levels through detailed placement, their checks and pictures |
| `make feed-points` | writes the top's supply feed points for the drop analysis from its routed DEF |
| `make scan-check-lane_tile scan-check-aerial_engine` | simulates a shift through every scan chain |
| `make flat-timing` | flat timing of the engine with the loop report |
| `make targets` | SLVT share, tile utilization and channels |
| `make four-state` | four-state simulation: no control output unknown after reset |

Build results go to `build/`, which may be a link to a cache folder. A stage is
rebuilt when the content of its inputs changes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | the testbench, its SRAM and clock-gate models, the generated cases and the four-state test |
| `model/` | the reference model and the case generator |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/`, `scripts/` | the stage scripts and make rules, and the project's own checks |
| `signoff/` | the sign-off configurations and the specification's limits |
| `doc/` | specification, interface and review table |
| `runs/` | the run table, run records, report excerpts and pictures |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
