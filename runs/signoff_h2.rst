Sign-off of H2, release 1.4, with the release bars
==================================================

The console output of the sign-off command's two runs in ``make signoff
VARIANT=1g25sp SIGNOFF_FLAGS=--release`` on run H2 (commit 5cb3e4e, a fresh
clone with an empty build folder, on a machine that had built nothing of the
project), the tile first, ``signoff run signoff/lane_tile_1g25sp.toml -j 8
--release``, then the top, ``signoff run signoff/aerial_engine_1g25sp.toml
-j 8 --release``, copied as printed. Both end in ``SIGNOFF PASS``, with
nothing on a pending list. Each level's ``record`` compares with the rows of
run H1. The reports themselves stay in the build folder.

Each level's DRC deck ran on the command's own sample of windows, as its
``drc`` line says, and the other windows were not run. The top's timing comes
from the tile's Liberty views; flat timing of the whole engine is the
project's own run HF2 (``release_h2.rst``).

Tile
----

::

    signoff 1.6d: lane_tile_1g25sp (block, asap7); logs in /var/cache/unakite/rel14/signoff/lane_tile_1g25sp
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 38 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  frozen       1 of 1 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 165 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        30 of 30 items passed, 182 s
    PASS  corners      11 of 11 items passed, 188 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  crossings    2 of 2 items passed, 189 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  lvs          7 of 7 items passed, 248 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  exceptions   3 of 3 items passed, 506 s
    PASS  constrained  19 of 19 items passed, 507 s
    PASS  clocks       10 of 10 items passed, 507 s
    PASS  sdc          20 of 20 items passed, 507 s
    PASS  coverage     3 of 3 items passed, 544 s
    PASS  bench        15 of 15 items passed, 552 s
            note: tested through a level above, as aerial_engine_tb.dut.u_tile0, aerial_engine_tb.dut.u_tile1, aerial_engine_tb.dut.u_tile2, aerial_engine_tb.dut.u_tile3, aerial_engine_tb.dut.u_tile4 and 3 more
    PASS  routing      6 of 6 items passed, 633 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  equiv        5 of 5 items passed, 785 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  rtl          6 of 6 items passed, 949 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
            note: not a full proof: 628 of 25351 compare points rest on 20000 random cycles (gen_lane[0].lane_pipeline.multiplier_im.high_part[10], gen_lane[0].lane_pipeline.multiplier_im.high_part[11], gen_lane[0].lane_pipeline.multiplier_im.high_part[12] and 625 more)
    PASS  drc          3 of 3 items passed, 1165 s
            note: the deck ran on 36 of the die's 117 windows; --seed draws others
            note: 14687 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 1319 s
    PASS  mutants      2 of 2 items passed, 1368 s
            note: survivor 11 (all): ../../var/cache/unakite/rel14/1g25sp/src/rtl/tile_window.sv:75: window.write_beat[1] stuck at 0 in 'write_beat == 3'(position / 4)', in the logic of window.gen_row[26].row_samples (Yosys's $eq, pin A, bit 1 of 3)
            note: survivor 22 (all): ../../var/cache/unakite/rel14/1g25sp/src/rtl/lane_tile.sv:140: gen_lane[5].lane_pipeline.lane_gate.enable stuck at 1
            note: survivor 102 (control): ../../var/cache/unakite/rel14/1g25sp/src/rtl/tile_magnitude.sv:57: magnitude.pending stuck at 1
    PASS  power        3 of 3 items passed, 1382 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 1446 s
            note: static, with ideal supplies: VDD over its 24 pin shapes on M6; VSS over its 24 pin shapes on M6
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_source_point=256 bench_pixels_per_pass=48 synth_cells=34829 die_area_um2=11002 core_area_um2=10545 cell_area_um2=6027.9 wire_length_um=1.6089e+05 power_mw=11.465 period_ns=0.8 setup_slack_ns=0.020948 hold_slack_ns=0.005071 timed_endpoints=33776 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS lane_tile_1g25sp: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults

Top
---

::

    signoff 1.6d: aerial_engine_1g25sp (block, asap7); logs in /var/cache/unakite/rel14/signoff/aerial_engine_1g25sp
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 58 s
            note: cells inside lane_tile are not counted
    PASS  structure    7 of 7 items passed, 62 s
            note: unread inputs that are listed: 26
    PASS  placement    4 of 4 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 96 s
    PASS  electrical   13 of 13 items passed, 97 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 98 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: lane_tile
    PASS  corners      11 of 11 items passed, 116 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  crossings    6 of 6 items passed, 120 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  frozen       1 of 1 items passed, 121 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  rtl          6 of 6 items passed, 153 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  equiv        6 of 6 items passed, 153 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  grid         7 of 7 items passed, 168 s
    PASS  clocks       16 of 16 items passed, 292 s
    PASS  constrained  19 of 19 items passed, 297 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 299 s
    PASS  sdc          21 of 21 items passed, 338 s
    PASS  power        4 of 4 items passed, 500 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each lane_tile counts with the 11.47 mW of its own run
            note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  coverage     3 of 3 items passed, 532 s
    PASS  lvs          7 of 7 items passed, 549 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: lane_tile
    PASS  routing      5 of 5 items passed, 608 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  macros       15 of 15 items passed, 656 s
    PASS  bench        16 of 16 items passed, 715 s
    PASS  gatesim      24 of 24 items passed, 772 s
    PASS  ir           2 of 2 items passed, 786 s
            note: static, with ideal supplies: VDD at the 500 points of power.sources; VSS at the 500 points of power.sources
    PASS  mutants      2 of 2 items passed, 1355 s
            note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 95 (control): ../../var/cache/unakite/rel14/1g25sp/src/rtl/tile_magnitude.sv:57: u_tile1.magnitude.step[5] inverted in 'pending | step[lane]', in the logic of u_tile1.magnitude.pending
    PASS  drc          3 of 3 items passed, 2382 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
            note: 172320 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
            note: the design's goal.claimed (256) is not judged; this run gives 256
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_source_point=256 bench_pixels_per_pass=48 synth_cells=11046 die_area_um2=1.4609e+05 core_area_um2=1.4435e+05 cell_area_um2=2286.6 wire_length_um=1.9827e+05 power_mw=173.08 period_ns=0.8 setup_slack_ns=0.035598 hold_slack_ns=0.010218 timed_endpoints=15924 exceptions=18 excepted_endpoints=344 max_delays_ns=0.8
    SIGNOFF PASS aerial_engine_1g25sp: 31 passed; not applicable: antenna, rebuilt, faults
