Sign-off of R4, both levels, with the release bars
==================================================

The console output of the sign-off command's two runs in ``make signoff
SIGNOFF_FLAGS=--release`` on run R4 (commit 4f503c3, a fresh clone with an
empty build folder), the tile first, ``signoff run signoff/lane_tile.toml -j 8
--release``, then the top, ``signoff run signoff/aerial_engine.toml -j 8
--release``, copied as printed. Both end in ``SIGNOFF PASS``, with nothing on
a pending list, and each ``record`` check compares the main figures with
``signoff.csv``. The reports themselves stay in the build folder.

Each level's DRC deck ran on the command's own sample of windows, as its
``drc`` line says, and the other windows were not run. The top's timing comes
from the tile's Liberty views; flat timing of the whole engine is the
project's own run F4 (``release_r4.rst``).

Tile
----

::

    signoff 1.6d: lane_tile (block, asap7); logs in /var/cache/unakite/r4_build/signoff/lane_tile
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  grid         7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  equiv        5 of 5 items passed, 56 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  crossings    2 of 2 items passed, 58 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  lvs          7 of 7 items passed, 88 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  electrical   13 of 13 items passed, 119 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        30 of 30 items passed, 120 s
    PASS  corners      11 of 11 items passed, 120 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  routing      6 of 6 items passed, 289 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  bench        15 of 15 items passed, 430 s
            note: tested through a level above, as aerial_engine_tb.dut.u_tile0, aerial_engine_tb.dut.u_tile1, aerial_engine_tb.dut.u_tile2, aerial_engine_tb.dut.u_tile3, aerial_engine_tb.dut.u_tile4 and 3 more
    PASS  constrained  19 of 19 items passed, 437 s
    PASS  exceptions   3 of 3 items passed, 437 s
    PASS  clocks       10 of 10 items passed, 437 s
    PASS  sdc          20 of 20 items passed, 437 s
    PASS  power        3 of 3 items passed, 493 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  drc          3 of 3 items passed, 499 s
            note: the deck ran on 36 of the die's 96 windows; --seed draws others
            note: 15235 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 529 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M6; VSS over its 22 pin shapes on M6
    PASS  gatesim      24 of 24 items passed, 552 s
    PASS  mutants      2 of 2 items passed, 580 s
            note: survivor 11 (all): rtl/tile_window.sv:75: window.write_beat[1] stuck at 0 in 'write_beat == 3'(position / 4)', in the logic of window.gen_row[26].row_samples (Yosys's $eq, pin A, bit 1 of 3)
            note: survivor 101 (control): rtl/tile_magnitude.sv:57: magnitude.pending stuck at 1
    PASS  rtl          6 of 6 items passed, 639 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
            note: not a full proof: 253 of 21766 compare points rest on 20000 random cycles (gen_lane[0].lane_pipeline.multiplier_im.high_part[10], gen_lane[0].lane_pipeline.multiplier_im.high_part[11], gen_lane[0].lane_pipeline.multiplier_im.high_part[12] and 250 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_source_point=256 bench_pixels_per_pass=32 synth_cells=29220 die_area_um2=9257.5 core_area_um2=8838.4 cell_area_um2=5053.5 wire_length_um=1.3526e+05 power_mw=7.6748 period_ns=0.8888 setup_slack_ns=0.023454 hold_slack_ns=0.006042 timed_endpoints=29040 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS lane_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

::

    signoff 1.6d: aerial_engine (block, asap7); logs in /var/cache/unakite/r4_build/signoff/aerial_engine
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 26 s
            note: cells inside lane_tile are not counted
    PASS  structure    7 of 7 items passed, 27 s
            note: unread inputs that are listed: 27
    PASS  design       14 of 14 items passed, 41 s
    PASS  crossings    6 of 6 items passed, 42 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 46 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  placement    4 of 4 items passed, 51 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  rtl          6 of 6 items passed, 79 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  bench        16 of 16 items passed, 133 s
    PASS  parasitics   3 of 3 items passed, 145 s
    PASS  electrical   13 of 13 items passed, 153 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 153 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: lane_tile
    PASS  corners      11 of 11 items passed, 156 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  routing      5 of 5 items passed, 200 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 202 s
    PASS  macros       15 of 15 items passed, 206 s
    PASS  power        4 of 4 items passed, 220 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each lane_tile counts with the 7.675 mW of its own run
            note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  constrained  19 of 19 items passed, 224 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  clocks       16 of 16 items passed, 224 s
    PASS  sdc          21 of 21 items passed, 224 s
    PASS  exceptions   3 of 3 items passed, 224 s
    PASS  lvs          7 of 7 items passed, 260 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: lane_tile
    PASS  ir           2 of 2 items passed, 317 s
            note: static, with ideal supplies: VDD at the 414 points of power.sources; VSS at the 414 points of power.sources
    PASS  mutants      2 of 2 items passed, 728 s
            note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 95 (control): rtl/tile_magnitude.sv:57: u_tile1.magnitude.step[3] inverted in 'pending | step[lane]', in the logic of u_tile1.magnitude.pending
    PASS  drc          3 of 3 items passed, 1054 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 250 of the die's 1250 windows; --seed draws others
            note: 145088 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
            note: bench_pixels_per_pass = 32, with no bound
            note: the design's goal.claimed (256) is not judged; this run gives 256
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_source_point=256 bench_pixels_per_pass=32 synth_cells=10486 die_area_um2=1.2367e+05 core_area_um2=1.2207e+05 cell_area_um2=2254.9 wire_length_um=1.8588e+05 power_mw=133.95 period_ns=0.8888 setup_slack_ns=0.10136 hold_slack_ns=0.001867 timed_endpoints=15812 exceptions=18 excepted_endpoints=336 max_delays_ns=0.8888
    SIGNOFF PASS aerial_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
