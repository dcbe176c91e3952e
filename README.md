# Unakite-AIG aerial-image engine

The aerial-image engine computes the reference image of a photomask by Abbe
summation, for a mask inspector's reference-image accelerator. It takes a
kernel set of 16 illumination source points and jobs of mask rows 64 samples
wide over a 128-bit AXI4-Stream input, and returns one row of 32-bit
intensities for every 16 mask rows on a 128-bit AXI4-Stream output, with APB
registers for control and status. It is built on ASAP7 at 1.125 GHz as eight
hardened lane tiles (`lane_tile`) under a top (`aerial_engine`) with its own
logic and eight SRAMs.

![placed top level](runs/pictures/aerial_engine_placed.png)

The design is **not signed off**. Specification, reference model, RTL,
testbench, constraints and the flow through placement are complete at both
levels; clock trees, routing, GDS and the sign-off runs are in progress.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 888.8 ps at SS with 5% OCV and 27 ps uncertainty | tile WNS -3.8 ps, TNS -3.8 ps at detailed placement (ideal clocks) | P2, 0bb08b7 |
| | | top WNS +20.0 ps, TNS 0 at detailed placement (ideal clocks) | P1, e709a98 |
| throughput | at most 256 cycles per source point | 256 (bench `test=workload`) | bench, 0bb08b7 |
| pixels per pass | 48 planned (LANES = 6) | 32 (LANES = 4, chosen by the sizing rule) | bench, 0bb08b7; T1 |
| bit-exact output | the model, word for word | 12 of 12 bench runs pass | bench, 0bb08b7 |
| tile size | about 24,000 cells (ceiling 48,000) | 29,220 cells at LANES = 4 | P2, 0bb08b7 |
| top's own logic | about 12,000 cells (ceiling 24,000) | 10,656 cells | P1, e709a98 |
| tile utilization | 58% | 58.0% placed | P2, 0bb08b7 |
| outlines | tile 1.5:1, top 2:1 | 1.501:1 (74.5 x 111.8 um core), 2.000:1 | P1, e709a98 |
| channels between tiles | at most 12 um | 8.0 um between columns, 12.0 um spine | P1, e709a98 |
| SLVT share | at most 32% of cells | tile 5.9%, top 0.6% at synthesis | P2, T1 |
| mutants | 26 of 30, 14 of 20 in control | bars met, 4 survivors listed below | CI, 7a72556 |
| static IR drop | 3% in all (0.8% tile, 2.2% top) | not run | |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass; early constraint checks pass at both levels; the full runs are not done | |

Run names refer to [runs/runs.rst](runs/runs.rst), where each decisive run has
a record. All slack figures are at SS (0.63 V, 100 C).

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model, the RTL at full size, the self-checking testbench,
the trial synthesis and the choice of LANES, the constraints of both modes, and
the flow through detailed placement at both levels with timing within 5% of
the period.

Open:

- clock trees, routing, antenna repair, fill and GDS at both levels, and the
  tile's views from the routed tile;
- the top's scan chains (the tile's four chains are stitched);
- the full sign-off runs, flat timing on routed layouts and static IR drop;
- mutant survivors: a digit of the magnitude unit's squarer, the kernel SRAM
  wrapper's read strobe stuck at 1, and a lane clock-gate enable of the
  magnitude unit; better tests are being added.

## Using it

You need the installed tools of this machine: the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator, Python 3, and
the sign-off command `signoff`, which judges every level. The synthesis,
layout, simulation and equivalence tools, their versions and the steps that
each runs are described in [tools/README.rst](tools/README.rst).

The test command is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
synthesizes the tile, takes it through global placement with a check of every
stage's findings (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), proves the placed netlist equal to the
RTL, holds the placed tile to the floorplan and scan targets, synthesizes the
top, and runs the early sign-off checks at both levels. It takes about 12
minutes on 15 cores. `.ci/run` installs what it needs and calls it.

Other targets:

| target | what it does |
|---|---|
| `make cases` | writes the bench's cases from the reference model |
| `make count` | trial synthesis of the tile at LANES = 4, 5 and 6 and of the top |
| `make layout` | both levels through detailed placement, their checks and pictures |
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
| `runs/` | the run table, run records and pictures |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |
