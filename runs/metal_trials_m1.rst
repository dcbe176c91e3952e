Metal-only trials on release 1.4, run M1
========================================

Run M1 is ``make VARIANT=1g25sp metal-trials`` on release 1.4's routed
levels, at commit 4f2609c, and a sign-off of each trial on its own
configuration, ``signoff/lane_tile_1g25sp_metal.toml`` and
``signoff/aerial_engine_1g25sp_metal.toml``, with ``--record``, which wrote
the trials' rows in ``runs/signoff.csv``. The trials are not released. They
show that a fix or a revision change can be made on 1.4's layouts in the
metal and via layers alone, and that such a layout passes every check.

M1 ran on a machine that was replaced before its record was written, and
only the rows that its sign-offs wrote were kept. Its record below comes from
a repeat in the release run H2's clone (commit 5cb3e4e, the same scripts and
edits), ``make VARIANT=1g25sp metal-signoff SIGNOFF_FLAGS=`` at 8 threads,
whose sign-offs compare their figures with M1's rows in ``record``. The
trials' layouts are made in ``build/1g25sp_metal/`` by the scripted ECO stage
``flow/metal_eco.tcl`` with the edits in ``eco/revision/``.

What each trial changes
-----------------------

* Top: metal revision 3. REVISION's bit 0 leaves its low tie for the high tie
  of its own pair, and bit 1 is taken from its low tie through the spare
  inverter of the APB group (``u_spare_apb.u_inverter_0``), as the patch
  ``eco/revision/metal_revision_3.patch`` writes it in the RTL, against which
  sign-off's equivalence checks prove the trial's netlist. The top trial's
  bench runs every case of 1.4 on that RTL with the expected registers of
  ``tests/registers_1g25sp_metal.hex`` (REVISION ``32'h00000103``), in
  sign-off's ``bench`` and ``gatesim`` checks.
* Tile: register ``magnitude.step[5]`` cloned into the first spare flop of
  group 4, whose output, through the group's first buffer, takes two of the
  register's five loads, the two that stand beside the group
  (``rebuffer472/A`` and ``_42250_/C1``). The function is unchanged, so the
  bench and the RTL stand as they are.

The stage's report (``build/1g25sp_metal/*/logs/metal_eco.log``), as printed:

::

    metal_eco: start build/1g25sp/lane_tile/final.odb, edits eco/revision/metal_lane_tile.tcl
    metal_eco: 82309 cells, 40541 signal nets
    metal_eco: moved g_spare\[4\].u_spare.u_flop_0/D from _08578_ to _09668_
    metal_eco: moved g_spare\[4\].u_spare.u_buffer_0/A from _08578_ to _08493_
    metal_eco: moved rebuffer472/A from _00398_ to _36560_
    metal_eco: moved _42250_/C1 from _00398_ to _36560_
    metal_eco: detailed route 1: 0 violations in 1.5 s
    metal_eco: antennas: 0 violations, 0 of them on the touched nets
    metal_eco: cells: 82309, against 82309 at the start; 0 added, 0 removed, 0 moved, 0 resized
    metal_eco: nets: 5 rerouted by the edits, 5 with changed wires in all
    metal_eco: spare cells used: 2 (g_spare\[4\].u_spare.u_buffer_0, g_spare\[4\].u_spare.u_flop_0)
    metal_eco: SS: setup 16.3 ps, TNS 0.0 ps, hold 16.2 ps
    metal_eco: FF: setup 143.0 ps, TNS 0.0 ps, hold 5.9 ps
    metal_eco: 0 slew, 0 capacitance and 0 fanout violations
    metal_eco: routing: 0 violations with the fill

    metal_eco: start build/1g25sp/aerial_engine/final.odb, edits eco/revision/metal_aerial_engine.tcl
    metal_eco: 147064 cells, 17369 signal nets
    metal_eco: moved _16589_/B1 from _08552_ to _11580_
    metal_eco: moved _16594_/C2 from _08628_ to _11615_
    metal_eco: moved u_spare_apb.u_inverter_0/A from _04346_ to _08628_
    metal_eco: detailed route 1: 0 violations in 1.2 s
    metal_eco: antennas: 0 violations, 0 of them on the touched nets
    metal_eco: cells: 147064, against 147064 at the start; 0 added, 0 removed, 0 moved, 0 resized
    metal_eco: nets: 5 rerouted by the edits, 5 with changed wires in all
    metal_eco: spare cells used: 1 (u_spare_apb.u_inverter_0)
    metal_eco: SS: setup 31.8 ps, TNS 0.0 ps, hold 41.6 ps
    metal_eco: FF: setup 169.2 ps, TNS 0.0 ps, hold 11.1 ps
    metal_eco: 0 slew, 0 capacitance and 0 fanout violations
    metal_eco: routing: 0 violations with the fill

"moved" names a pin taken from one net to another; no cell moves. The
stage's slacks are the flow's, with its own extraction; sign-off's follow.
The kit has no antenna rules, so the stage's antenna count of 0 and the
sign-off's ``antenna`` line (not applicable) do not show that a layer change
would mend an antenna fault: none arose to be mended.

Summary
-------

======================================  ======================  ======================
figure                                  tile trial              top trial
======================================  ======================  ======================
cells added, removed, moved, resized    0, 0, 0, 0              0, 0, 0, 0
nets rerouted                           5                       5
spare cells used                        1 flop, 1 buffer        1 inverter, 1 high tie
setup at SS (sign-off)                  +20.9 ps, as in 1.4     +35.6 ps, as in 1.4
hold at FF (sign-off)                   +5.1 ps, as in 1.4      +10.2 ps, as in 1.4
sign-off                                PASS, 28 passed         PASS, 31 passed
======================================  ======================  ======================

The cell and net counts are also those of sign-off's ``frozen`` check in
each trial's ``report.json`` (``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 5), which kept
``base_layers`` against 1.4's routed database. The high tie of bit 0's pair was placed in 1.4's base layers for that use;
it is not one of the 17 cells of a spare group.

Sign-off of the trials
----------------------

The console output of both sign-offs in the repeat, copied as printed. Each
record compared with M1's rows and passed, so the repeat's figures are
M1's. Each level's DRC deck ran on the command's own sample of windows, as
its drc line says.

Tile trial::

    signoff 1.6d: lane_tile_1g25sp_metal (block, asap7); logs in /var/cache/unakite/rel14/signoff/lane_tile_1g25sp_metal
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 35 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  frozen       1 of 1 items passed, 142 s
    PASS  design       14 of 14 items passed, 143 s
    PASS  parasitics   3 of 3 items passed, 156 s
    PASS  electrical   13 of 13 items passed, 156 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        30 of 30 items passed, 159 s
    PASS  corners      11 of 11 items passed, 159 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  lvs          7 of 7 items passed, 209 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    2 of 2 items passed, 293 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  equiv        5 of 5 items passed, 618 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  coverage     3 of 3 items passed, 622 s
    PASS  bench        15 of 15 items passed, 707 s
            note: tested through a level above, as aerial_engine_tb.dut.u_tile0, aerial_engine_tb.dut.u_tile1, aerial_engine_tb.dut.u_tile2, aerial_engine_tb.dut.u_tile3, aerial_engine_tb.dut.u_tile4 and 3 more
    PASS  exceptions   3 of 3 items passed, 828 s
    PASS  constrained  19 of 19 items passed, 828 s
    PASS  clocks       10 of 10 items passed, 828 s
    PASS  sdc          20 of 20 items passed, 828 s
    PASS  routing      6 of 6 items passed, 1092 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 1237 s
            note: the deck ran on 36 of the die's 117 windows; --seed draws others
            note: 14687 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 1330 s
    PASS  mutants      2 of 2 items passed, 1382 s
            note: survivor 11 (all): ../../var/cache/unakite/rel14/1g25sp/src/rtl/tile_window.sv:75: window.write_beat[1] stuck at 0 in 'write_beat == 3'(position / 4)', in the logic of window.gen_row[26].row_samples (Yosys's $eq, pin A, bit 1 of 3)
            note: survivor 22 (all): ../../var/cache/unakite/rel14/1g25sp/src/rtl/lane_tile.sv:140: gen_lane[5].lane_pipeline.lane_gate.enable stuck at 1
            note: survivor 102 (control): ../../var/cache/unakite/rel14/1g25sp/src/rtl/tile_magnitude.sv:57: magnitude.pending stuck at 1
    PASS  rtl          6 of 6 items passed, 1411 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
            note: not a full proof: 623 of 25380 compare points rest on 20000 random cycles (gen_lane[0].lane_pipeline.multiplier_im.high_part[10], gen_lane[0].lane_pipeline.multiplier_im.high_part[11], gen_lane[0].lane_pipeline.multiplier_im.high_part[12] and 620 more)
    PASS  power        3 of 3 items passed, 1412 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 1483 s
            note: static, with ideal supplies: VDD over its 24 pin shapes on M6; VSS over its 24 pin shapes on M6
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_source_point=256 bench_pixels_per_pass=48 synth_cells=34829 die_area_um2=11002 core_area_um2=10545 cell_area_um2=6027.9 wire_length_um=1.6091e+05 power_mw=11.465 period_ns=0.8 setup_slack_ns=0.020948 hold_slack_ns=0.005071 timed_endpoints=33778 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS lane_tile_1g25sp_metal: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults

Top trial::

    signoff 1.6d: aerial_engine_1g25sp_metal (block, asap7); logs in /var/cache/unakite/rel14/signoff/aerial_engine_1g25sp_metal
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
            note: cells inside lane_tile are not counted
    PASS  structure    7 of 7 items passed, 56 s
            note: unread inputs that are listed: 26
    PASS  parasitics   3 of 3 items passed, 78 s
    PASS  electrical   13 of 13 items passed, 80 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 84 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: lane_tile
    PASS  corners      11 of 11 items passed, 91 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  placement    4 of 4 items passed, 93 s
    PASS  frozen       1 of 1 items passed, 95 s
    PASS  crossings    6 of 6 items passed, 97 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  design       14 of 14 items passed, 107 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 158 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  rtl          6 of 6 items passed, 225 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  clocks       16 of 16 items passed, 289 s
    PASS  constrained  19 of 19 items passed, 293 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 296 s
    PASS  sdc          21 of 21 items passed, 307 s
    PASS  bench        16 of 16 items passed, 390 s
    PASS  lvs          7 of 7 items passed, 500 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: lane_tile
    PASS  routing      5 of 5 items passed, 626 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  macros       15 of 15 items passed, 683 s
    PASS  power        4 of 4 items passed, 713 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each lane_tile counts with the 11.47 mW of its own run
            note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  coverage     3 of 3 items passed, 858 s
    PASS  gatesim      24 of 24 items passed, 947 s
    PASS  ir           2 of 2 items passed, 986 s
            note: static, with ideal supplies: VDD at the 500 points of power.sources; VSS at the 500 points of power.sources
    PASS  mutants      2 of 2 items passed, 1437 s
            note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 95 (control): ../../var/cache/unakite/rel14/1g25sp_metal/src/rtl/tile_magnitude.sv:57: u_tile1.magnitude.step[5] inverted in 'pending | step[lane]', in the logic of u_tile1.magnitude.pending
    PASS  drc          3 of 3 items passed, 2446 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
            note: 172320 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
            note: the design's goal.claimed (256) is not judged; this run gives 256
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_source_point=256 bench_pixels_per_pass=48 synth_cells=11051 die_area_um2=1.4609e+05 core_area_um2=1.4435e+05 cell_area_um2=2286.6 wire_length_um=1.9829e+05 power_mw=173.08 period_ns=0.8 setup_slack_ns=0.035598 hold_slack_ns=0.010218 timed_endpoints=15924 exceptions=18 excepted_endpoints=344 max_delays_ns=0.8
    SIGNOFF PASS aerial_engine_1g25sp_metal: 31 passed; not applicable: antenna, rebuilt, faults

Weakness
--------

The tile trial's configuration lists the cloned flop,
``g_spare[4].u_spare.u_flop_0``, under ``[[retimed]]``. Sign-off's ``equiv``
and ``rtl`` checks compare the routed netlist register by register with 1.4's
synthesized netlist and with its RTL, in both of which that flop is a spare
that feeds nothing, so neither has a register to pair the clone with. Listed
under ``[[retimed]]``, the two loads that the clone drives rest on the
checks' random runs and not on a proof. The gate-level bench (``gatesim``)
runs on the trial's netlist too. A proof that the clone equals
``magnitude.step[5]`` in every cycle was not written.
