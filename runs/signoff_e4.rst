Sign-off of E4, release 1.2, with the release bars
==================================================

The console output of the sign-off command's two runs in ``make signoff
VARIANT=l6eco SIGNOFF_FLAGS=--release`` on run E4 (commit 5c55bf8, a fresh
clone with an empty build folder), the tile first, ``signoff run
signoff/lane_tile_l6.toml -j 8 --release``, then the top, ``signoff run
signoff/aerial_engine_l6_eco.toml -j 8 --release``, copied as printed. Both
end in ``SIGNOFF PASS``, with nothing on a pending list. The tile's
``record`` compares with the rows of run D1, the top's with those of run E1.
The reports themselves stay in the build folder.

Each level's DRC deck ran on the command's own sample of windows, as its
``drc`` line says, and the other windows were not run. The top's timing comes
from the tile's Liberty views; flat timing of the whole engine is the
project's own run EF4 (``release_e4.rst``).

Tile
----

::

    signoff 1.6d: lane_tile_l6 (block, asap7); logs in /var/cache/unakite/rel12b_build/signoff/lane_tile_l6
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 20 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  equiv        5 of 5 items passed, 96 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  crossings    2 of 2 items passed, 99 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  electrical   13 of 13 items passed, 100 s
            note: neither Liberty nor the SDC limits fanout
    PASS  corners      11 of 11 items passed, 100 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        30 of 30 items passed, 101 s
    PASS  lvs          7 of 7 items passed, 105 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  routing      6 of 6 items passed, 184 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  bench        15 of 15 items passed, 248 s
            note: tested through a level above, as aerial_engine_tb.dut.u_tile0, aerial_engine_tb.dut.u_tile1, aerial_engine_tb.dut.u_tile2, aerial_engine_tb.dut.u_tile3, aerial_engine_tb.dut.u_tile4 and 3 more
    PASS  coverage     3 of 3 items passed, 269 s
    PASS  exceptions   3 of 3 items passed, 295 s
    PASS  constrained  19 of 19 items passed, 296 s
    PASS  clocks       10 of 10 items passed, 296 s
    PASS  sdc          20 of 20 items passed, 297 s
    PASS  drc          3 of 3 items passed, 518 s
            note: the deck ran on 36 of the die's 117 windows; --seed draws others
            note: 14339 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 537 s
    PASS  power        3 of 3 items passed, 566 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  mutants      2 of 2 items passed, 570 s
            note: survivor 11 (all): rtl/tile_window.sv:75: window.write_beat[1] stuck at 0 in 'write_beat == 3'(position / 4)', in the logic of window.gen_row[26].row_samples (Yosys's $eq, pin A, bit 1 of 3)
            note: survivor 22 (all): rtl/lane_tile.sv:140: gen_lane[5].lane_pipeline.lane_gate.enable stuck at 1
            note: survivor 102 (control): rtl/tile_magnitude.sv:57: magnitude.pending stuck at 1
    PASS  ir           2 of 2 items passed, 601 s
            note: static, with ideal supplies: VDD over its 23 pin shapes on M6; VSS over its 24 pin shapes on M6
    PASS  rtl          6 of 6 items passed, 635 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
            note: not a full proof: 319 of 25279 compare points rest on 20000 random cycles (gen_lane[0].lane_pipeline.multiplier_im.high_part[10], gen_lane[0].lane_pipeline.multiplier_im.high_part[11], gen_lane[0].lane_pipeline.multiplier_im.high_part[12] and 316 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_source_point=256 bench_pixels_per_pass=48 synth_cells=33840 die_area_um2=10820 core_area_um2=10367 cell_area_um2=5924.2 wire_length_um=1.5877e+05 power_mw=10.244 period_ns=0.8888 setup_slack_ns=0.026587 hold_slack_ns=0.007204 timed_endpoints=33728 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS lane_tile_l6: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top
---

::

    signoff 1.6d: aerial_engine_l6_eco (block, asap7); logs in /var/cache/unakite/rel12b_build/signoff/aerial_engine_l6_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 31 s
            note: cells inside lane_tile are not counted
    PASS  structure    7 of 7 items passed, 33 s
            note: unread inputs that are listed: 26
    PASS  frozen       6 of 6 items passed, 46 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  design       14 of 14 items passed, 48 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  crossings    6 of 6 items passed, 71 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 75 s
    PASS  electrical   13 of 13 items passed, 76 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 78 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: lane_tile
    PASS  corners      11 of 11 items passed, 83 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  grid         7 of 7 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 164 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  clocks       16 of 16 items passed, 205 s
    PASS  constrained  19 of 19 items passed, 205 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 206 s
    PASS  sdc          21 of 21 items passed, 206 s
    PASS  rtl          6 of 6 items passed, 214 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  bench        16 of 16 items passed, 225 s
    PASS  power        4 of 4 items passed, 275 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each lane_tile counts with the 10.24 mW of its own run
            note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  lvs          7 of 7 items passed, 304 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: lane_tile
    PASS  routing      5 of 5 items passed, 327 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 346 s
    PASS  macros       15 of 15 items passed, 352 s
    PASS  ir           2 of 2 items passed, 394 s
            note: static, with ideal supplies: VDD at the 490 points of power.sources; VSS at the 490 points of power.sources
    PASS  mutants      2 of 2 items passed, 857 s
            note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 95 (control): ../../var/cache/unakite/rel12b_build/l6eco/src/rtl/tile_magnitude.sv:57: u_tile1.magnitude.step[5] inverted in 'pending | step[lane]', in the logic of u_tile1.magnitude.pending
    PASS  drc          3 of 3 items passed, 1279 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
            note: 170456 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
            note: the design's goal.claimed (256) is not judged; this run gives 256
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_source_point=256 bench_pixels_per_pass=48 synth_cells=10598 die_area_um2=1.4377e+05 core_area_um2=1.4203e+05 cell_area_um2=2216.2 wire_length_um=1.9217e+05 power_mw=154.44 period_ns=0.8888 setup_slack_ns=0.048238 hold_slack_ns=0.011325 timed_endpoints=15828 exceptions=18 excepted_endpoints=344 max_delays_ns=0.8888
    SIGNOFF PASS aerial_engine_l6_eco: 31 passed; not applicable: antenna, rebuilt, faults
