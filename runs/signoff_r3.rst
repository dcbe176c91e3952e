Sign-off of R3, both levels
===========================

The console output of the sign-off command's two runs in ``make signoff`` on
run R3 (commit 7532e66, a fresh clone with an empty build folder), the tile
first, ``signoff run signoff/lane_tile.toml -j 8 --record``, then the top,
``signoff run signoff/aerial_engine.toml -j 8 --record``, copied as printed.
Both end in ``SIGNOFF PASS``, with nothing on a pending list. The reports
themselves stay in the build folder.

Each level's DRC deck ran on the command's own sample of windows, as its
``drc`` line says, and the other windows were not run. The top's timing comes
from the tile's Liberty views; flat timing of the whole engine is the
project's own run F3 (``clean_r3.rst``).

Tile
----

::

    signoff 1.6d: lane_tile (block, asap7); logs in /var/cache/unakite/release_build/signoff/lane_tile
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 17 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  lvs          7 of 7 items passed, 93 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 97 s
    PASS  electrical   13 of 13 items passed, 98 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        30 of 30 items passed, 98 s
    PASS  corners      11 of 11 items passed, 98 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  crossings    2 of 2 items passed, 113 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  equiv        5 of 5 items passed, 123 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  routing      6 of 6 items passed, 125 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  exceptions   3 of 3 items passed, 258 s
    PASS  constrained  19 of 19 items passed, 258 s
    PASS  clocks       10 of 10 items passed, 258 s
    PASS  sdc          20 of 20 items passed, 258 s
    PASS  bench        15 of 15 items passed, 376 s
            note: tested through a level above, as aerial_engine_tb.dut.u_tile0, aerial_engine_tb.dut.u_tile1, aerial_engine_tb.dut.u_tile2, aerial_engine_tb.dut.u_tile3, aerial_engine_tb.dut.u_tile4 and 3 more
    PASS  coverage     3 of 3 items passed, 394 s
    PASS  drc          3 of 3 items passed, 510 s
            note: the deck ran on 36 of the die's 96 windows; --seed draws others
            note: 15235 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  power        3 of 3 items passed, 513 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  gatesim      24 of 24 items passed, 532 s
    PASS  ir           2 of 2 items passed, 564 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M6; VSS over its 22 pin shapes on M6
    PASS  mutants      2 of 2 items passed, 567 s
            note: survivor 11 (all): rtl/tile_window.sv:75: window.write_beat[1] stuck at 0 in 'write_beat == 3'(position / 4)', in the logic of window.gen_row[26].row_samples (Yosys's $eq, pin A, bit 1 of 3)
            note: survivor 101 (control): rtl/tile_magnitude.sv:57: magnitude.pending stuck at 1
    PASS  rtl          6 of 6 items passed, 572 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
            note: not a full proof: 253 of 21766 compare points rest on 20000 random cycles (gen_lane[0].lane_pipeline.multiplier_im.high_part[10], gen_lane[0].lane_pipeline.multiplier_im.high_part[11], gen_lane[0].lane_pipeline.multiplier_im.high_part[12] and 250 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_source_point=256 bench_pixels_per_pass=32 synth_cells=29220 die_area_um2=9257.5 core_area_um2=8838.4 cell_area_um2=5053.5 wire_length_um=1.3526e+05 power_mw=7.6748 period_ns=0.8888 setup_slack_ns=0.023454 hold_slack_ns=0.006042 timed_endpoints=29040 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS lane_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

::

    signoff 1.6d: aerial_engine (block, asap7); logs in /var/cache/unakite/release_build/signoff/aerial_engine
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 23 s
            note: cells inside lane_tile are not counted
    PASS  structure    7 of 7 items passed, 25 s
            note: unread inputs that are listed: 27
    PASS  design       14 of 14 items passed, 31 s
    PASS  parasitics   3 of 3 items passed, 61 s
    PASS  electrical   13 of 13 items passed, 61 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 62 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: lane_tile
    PASS  corners      11 of 11 items passed, 69 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  grid         7 of 7 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 127 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  crossings    6 of 6 items passed, 167 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    4 of 4 items passed, 171 s
    PASS  clocks       16 of 16 items passed, 172 s
    PASS  constrained  19 of 19 items passed, 172 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 173 s
    PASS  sdc          21 of 21 items passed, 173 s
    PASS  rtl          6 of 6 items passed, 197 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  bench        16 of 16 items passed, 208 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  power        4 of 4 items passed, 232 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each lane_tile counts with the 7.675 mW of its own run
            note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      5 of 5 items passed, 234 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  gatesim      24 of 24 items passed, 241 s
    PASS  macros       15 of 15 items passed, 263 s
    PASS  lvs          7 of 7 items passed, 289 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: lane_tile
    PASS  ir           2 of 2 items passed, 341 s
            note: static, with ideal supplies: VDD at the 414 points of power.sources; VSS at the 414 points of power.sources
    PASS  mutants      2 of 2 items passed, 758 s
            note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 95 (control): rtl/tile_magnitude.sv:57: u_tile1.magnitude.step[3] inverted in 'pending | step[lane]', in the logic of u_tile1.magnitude.pending
    PASS  drc          3 of 3 items passed, 1153 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 250 of the die's 1250 windows; --seed draws others
            note: 145088 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
            note: bench_pixels_per_pass = 32, with no bound
            note: the design's goal.claimed (256) is not judged; this run gives 256
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_source_point=256 bench_pixels_per_pass=32 synth_cells=10486 die_area_um2=1.2367e+05 core_area_um2=1.2207e+05 cell_area_um2=2254.9 wire_length_um=1.8588e+05 power_mw=133.95 period_ns=0.8888 setup_slack_ns=0.10136 hold_slack_ns=0.001867 timed_endpoints=15812 exceptions=18 excepted_endpoints=336 max_delays_ns=0.8888
    SIGNOFF PASS aerial_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
