Sign-off of G5, release 1.3, with the release bars
==================================================

The console output of the sign-off command's two runs in ``make signoff
VARIANT=1g25 SIGNOFF_FLAGS=--release`` on run G5 (commit c2fbbf2, a fresh
clone with an empty build folder), the tile first, ``signoff run
signoff/lane_tile_1g25.toml -j 8 --release``, then the top, ``signoff run
signoff/aerial_engine_1g25.toml -j 8 --release``, copied as printed. Both
end in ``SIGNOFF PASS``, with nothing on a pending list. Each level's
``record`` compares with the rows of run G4. The reports themselves stay in
the build folder.

Each level's DRC deck ran on the command's own sample of windows, as its
``drc`` line says, and the other windows were not run. The top's timing comes
from the tile's Liberty views; flat timing of the whole engine is the
project's own run GF5 (``release_g5.rst``).

Tile
----

::

    signoff 1.6d: lane_tile_1g25 (block, asap7); logs in /var/cache/unakite/rel13/signoff/lane_tile_1g25
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  frozen       1 of 1 items passed, 85 s
    PASS  crossings    2 of 2 items passed, 91 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  design       14 of 14 items passed, 91 s
    PASS  equiv        5 of 5 items passed, 98 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  lvs          7 of 7 items passed, 151 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  electrical   13 of 13 items passed, 176 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        30 of 30 items passed, 178 s
    PASS  corners      11 of 11 items passed, 178 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  routing      6 of 6 items passed, 305 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 339 s
    PASS  constrained  19 of 19 items passed, 339 s
    PASS  clocks       10 of 10 items passed, 339 s
    PASS  sdc          20 of 20 items passed, 339 s
    PASS  coverage     3 of 3 items passed, 492 s
    PASS  bench        15 of 15 items passed, 580 s
            note: tested through a level above, as aerial_engine_tb.dut.u_tile0, aerial_engine_tb.dut.u_tile1, aerial_engine_tb.dut.u_tile2, aerial_engine_tb.dut.u_tile3, aerial_engine_tb.dut.u_tile4 and 3 more
    PASS  rtl          6 of 6 items passed, 622 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
            note: not a full proof: 311 of 25279 compare points rest on 20000 random cycles (gen_lane[0].lane_pipeline.multiplier_im.high_part[10], gen_lane[0].lane_pipeline.multiplier_im.high_part[11], gen_lane[0].lane_pipeline.multiplier_im.high_part[12] and 308 more)
    PASS  drc          3 of 3 items passed, 700 s
            note: the deck ran on 36 of the die's 117 windows; --seed draws others
            note: 14642 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  power        3 of 3 items passed, 734 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  gatesim      24 of 24 items passed, 784 s
    PASS  ir           2 of 2 items passed, 785 s
            note: static, with ideal supplies: VDD over its 24 pin shapes on M6; VSS over its 24 pin shapes on M6
    PASS  mutants      2 of 2 items passed, 816 s
            note: survivor 11 (all): ../../var/cache/unakite/rel13/1g25/src/rtl/tile_window.sv:75: window.write_beat[1] stuck at 0 in 'write_beat == 3'(position / 4)', in the logic of window.gen_row[26].row_samples (Yosys's $eq, pin A, bit 1 of 3)
            note: survivor 22 (all): ../../var/cache/unakite/rel13/1g25/src/rtl/lane_tile.sv:140: gen_lane[5].lane_pipeline.lane_gate.enable stuck at 1
            note: survivor 102 (control): ../../var/cache/unakite/rel13/1g25/src/rtl/tile_magnitude.sv:57: magnitude.pending stuck at 1
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_source_point=256 bench_pixels_per_pass=48 synth_cells=35091 die_area_um2=11016 core_area_um2=10558 cell_area_um2=6018.8 wire_length_um=1.6316e+05 power_mw=11.497 period_ns=0.8 setup_slack_ns=0.019044 hold_slack_ns=0.005892 timed_endpoints=33728 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS lane_tile_1g25: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults

Top
---

::

    signoff 1.6d: aerial_engine_1g25 (block, asap7); logs in /var/cache/unakite/rel13/signoff/aerial_engine_1g25
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
            note: cells inside lane_tile are not counted
    PASS  structure    7 of 7 items passed, 36 s
            note: unread inputs that are listed: 26
    PASS  placement    4 of 4 items passed, 41 s
    PASS  frozen       1 of 1 items passed, 50 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  rtl          6 of 6 items passed, 64 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  equiv        6 of 6 items passed, 78 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  crossings    6 of 6 items passed, 93 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 135 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  electrical   13 of 13 items passed, 160 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 169 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: lane_tile
    PASS  corners      11 of 11 items passed, 170 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  constrained  19 of 19 items passed, 230 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  clocks       16 of 16 items passed, 230 s
    PASS  exceptions   3 of 3 items passed, 231 s
    PASS  sdc          21 of 21 items passed, 232 s
    PASS  power        4 of 4 items passed, 291 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each lane_tile counts with the 11.5 mW of its own run
            note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  lvs          7 of 7 items passed, 311 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: lane_tile
    PASS  bench        16 of 16 items passed, 320 s
    PASS  macros       15 of 15 items passed, 337 s
    PASS  routing      5 of 5 items passed, 366 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 455 s
    PASS  ir           2 of 2 items passed, 490 s
            note: static, with ideal supplies: VDD at the 500 points of power.sources; VSS at the 500 points of power.sources
    PASS  mutants      2 of 2 items passed, 922 s
            note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 95 (control): ../../var/cache/unakite/rel13/1g25/src/rtl/tile_magnitude.sv:57: u_tile1.magnitude.step[5] inverted in 'pending | step[lane]', in the logic of u_tile1.magnitude.pending
    PASS  drc          3 of 3 items passed, 1480 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
            note: 173612 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
            note: the design's goal.claimed (256) is not judged; this run gives 256
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_source_point=256 bench_pixels_per_pass=48 synth_cells=10596 die_area_um2=1.4609e+05 core_area_um2=1.4435e+05 cell_area_um2=2204 wire_length_um=1.9188e+05 power_mw=172.91 period_ns=0.8 setup_slack_ns=0.026739 hold_slack_ns=0.011442 timed_endpoints=15828 exceptions=18 excepted_endpoints=344 max_delays_ns=0.8
    SIGNOFF PASS aerial_engine_1g25: 31 passed; not applicable: antenna, rebuilt, faults
