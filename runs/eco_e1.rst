The full-scale ECO, trial runs X1 to X3 and run E1
==================================================

Release 1.2 adds ERROR bit 6, FULL_SCALE, to release 1.1 as a functional ECO
on 1.1's routed top (``make VARIANT=l6eco``). Every run here starts from the
same database, ``build/l6/aerial_engine/final.odb`` as ``make VARIANT=l6``
builds it, whose DEF and GDS ``make layouts-1.1`` found equal to run D2's.
The tiles are 1.1's throughout. How the ECO works is described in the
integration notes, section How release 1.2 was made.

Check S1: the RTL patch leaves 1.0 and 1.1 as they are
------------------------------------------------------

``make eco-neutral`` applies ``eco/full_scale_rtl.patch`` to a copy of
``rtl/``, gives each earlier release's package FULL_SCALE = 0, synthesizes the
top and compares it with the release's own synthesized top. Run S1, at commit
9efaf57, which adds the target:

::

    eco-neutral: release 1.0's top synthesizes from the patched RTL to build/aerial_engine/1_synth.v, byte for byte
    eco-neutral: release 1.1's top synthesizes from the patched RTL to build/l6/aerial_engine/1_synth.v, byte for byte

With ``NEUTRAL_FULL_SCALE=1`` the same target fails, as it must:
``eco-neutral: release 1.0's top from the patched RTL DIFFERS from
build/aerial_engine/1_synth.v``.

Trial X1: the edits alone
-------------------------

The first ECO stage placed the 68 cells of the ECO netlist and rerouted the
touched nets, with no repair. The flow's timing after routing:

::

    eco: after the edits, SS: setup -302.0 ps, TNS -503.9 ps, hold 35.7 ps
    eco: after the edits, FF: setup 233.6 ps, TNS 0.0 ps, hold 0.8 ps
    eco: after the edits: 4 slew, 2 capacitance and 0 fanout violations

Two nets cross the die unbuffered, about 470 um each: the clear of bit 6,
made beside the clear acknowledge at the west end and read by the flag's
register beside the output register at the east edge, and the flag on its
way back to its synchroniser among the APB registers. The worst paths were
the clear into the flag (-303.5 ps of setup), the clear mask bit into the
flag (-167.5 ps against the crossing's bound of 888.8 ps) and the flag into
its synchroniser (-202.8 ps against the same bound). The flag register sits
at the east edge because its set term comes from ``m_axis_tready``, 400 ps
into the cycle, while the clear starts at a clock edge.

The stage then got a repair round: with every start cell and every
untouched net marked do-not-touch, ``repair_design`` and ``repair_timing``
may only buffer or size the ECO's own cells and the nets it touched. It
placed five buffers on each long net, and setup came back to the start's
+38.4 ps at SS. Hold at FF was then +3.3 ps, on the new path from
``m_axis_tready`` (minimum input delay 0) into the flag, below the start's
+11.9 ps. Hold repair with a margin of 10 ps put two buffers on it, and the
start's own path was the worst again. The first repair also chose
``HB2xp67``, a cell that the flow bars; the stage now bars the same cells as
the flow.

Trial X2: sign-off of the logic, timing and layout groups
---------------------------------------------------------

``signoff run signoff/aerial_engine_l6_eco.toml --only logic,timing,layout``
on X1's repaired layout failed:

::

    ERROR rtl          0 of 1 items passed, 5 s
            error run: yosys exited with 1: .../layout/final.v:48849: ERROR: Cannot add cell `\eco_fs_address_high' because a signal with the same name was already created at .../layout/final.v:11477.7-11477.26!
    FAIL  parasitics   0 of 3 items passed, 43 s
            fail SS: 62 of 16728 loaded nets have no or partial parasitics (unrouted or open?): eco_fs_address_high, eco_fs_address_low, eco_fs_address_word, eco_fs_clear, eco_fs_flag and 57 more
    FAIL  electrical   12 of 13 items passed, 43 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwdata[6]

The ECO netlist named each gate after the net it drives, which the layout
tools accept and a Verilog reader does not; equiv, rtl, structure,
crossings, power, ir and frozen failed on the same line, and the parasitics
of those 62 nets were lost on their names. The gates are now named ``u_``
and the net's name. ``apb_pwdata[6]``, which no register read before, went
straight into the mask's logic; the ECO netlist now puts an input buffer at
its pin, in the north-west corner.

Trial X3
--------

The same groups on the corrected layout passed, but for one item:

::

    FAIL  frozen       4 of 5 items passed, 51 s
            fail clock_tree: 4 changes: u_apb_registers.clear_mask[6]$_DFFE_PP_ (added), u_apb_registers.g_state[9].u_sync.stage[0]$_DFF_P_ (added), u_apb_registers.g_state[9].u_sync.stage[1]$_DFF_P_ (added), u_error_flags.flags[6]$_DFF_P_ (added)

These are the four new registers, each a new sink on its neighbour's leaf
clock net. They are listed under ``[frozen] except`` with that reason, and
nothing else is. ``--only decks`` on the same layout passed DRC (1,340 s) and
LVS. Setup at SS was +48.2 ps and hold at FF +11.3 ps, against 1.1's +48.3
and +11.3 ps.

Run E1
------

E1 is ``make signoff VARIANT=l6eco`` at commit 8fb5864, in the working
clone, with the sign-off command's ``--record``. The layouts were those of
X3 with the fixes above, built by the same stage, which gives the same DEF
from run to run at 8 threads. The run's summary,
``build/l6eco/signoff_run/summary.txt``:

::

    # Sign-off run of commit 8fb5864201af69509e287450a77c5ef56bb25b94

    layout                 PASS  exit 0 after 2 s; flow's final timing: lane_tile SS setup 20.3 hold 20.0 ps, lane_tile FF setup 172.9 hold 7.5 ps, aerial_engine SS setup 38.4 hold 36.8 ps, aerial_engine FF setup 233.1 hold 11.9 ps
    feed-points            PASS  exit 0 after 1 s
    signoff-lane_tile      PASS  SIGNOFF PASS lane_tile_l6: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record (8 n/a, 26 pass); setup +26.6 ps, hold +7.2 ps, drop 0.28%, mutants 93.3%, control mutants 95.0%, die 10,820 um2
    signoff-aerial_engine  PASS  SIGNOFF PASS aerial_engine_l6_eco: 30 passed; not applicable: antenna, rebuilt, faults, record (4 n/a, 30 pass); setup +48.2 ps, hold +11.3 ps, drop 1.48%, mutants 100.0%, control mutants 95.0%, die 143,766 um2
    scan-lane_tile         PASS  exit 0 after 7 s; 4 chains shifted in order, 0 failed
    scan-aerial_engine     PASS  exit 0 after 6 s; 9 chains shifted in order, 0 failed
    four-state             PASS  exit 0 after 2 s; passed on rtl and netlist
    flat-timing            PASS  exit 0 after 1 s; setup at SS +15.3 ps (loops from +30.2 ps), hold at SS +20.0 ps (loops from +119.5 ps), hold at FF +7.5 ps (loops from +54.9 ps)
    targets                PASS  exit 0 after 5 s; 11 met, 0 missed
    lane-gates             PASS  exit 0 after 6 s
    handoff                PASS  exit 0 after 31 s
    full-scale             PASS  exit 0 after 15 s

    summary: 12 passed, 0 failed

The layouts and the own checks' results were already built by then, so their
steps took seconds; the release run E4 builds everything from an empty
folder. The tile's run is ``lane_tile_l6``'s configuration on 1.1's tile, as
in D2, with the same figures. Its ``record`` is not applicable here because
``--record`` wrote its rows again.

The ECO stage's log
~~~~~~~~~~~~~~~~~~~

::

    eco: netlist: 165 ports, 66 wires, 69 cells
    eco: detailed route: 0 violations
    eco: after the edits, SS: setup -301.9 ps, TNS -503.8 ps, hold 35.8 ps
    eco: after the edits, FF: setup 233.6 ps, TNS 0.0 ps, hold 0.9 ps
    eco: after the edits: 4 slew, 2 capacitance and 0 fanout violations
    eco: repair: 243 nets rerouted, 0 violations
    eco: after the repair, SS: setup 38.4 ps, TNS 0.0 ps, hold 36.7 ps
    eco: after the repair, FF: setup 233.6 ps, TNS 0.0 ps, hold 11.9 ps
    eco: after the repair: 0 slew, 0 capacitance and 0 fanout violations
    eco: 81 cells added, 0 start cells moved or resized, 243 nets rerouted on purpose
    eco: after the fill, SS: setup 38.4 ps, TNS 0.0 ps, hold 36.8 ps
    eco: after the fill, FF: setup 233.1 ps, TNS 0.0 ps, hold 11.9 ps
    eco: no findings

The stage reroutes 243 nets: the ECO's own, and the start nets whose pins
changed or that the new cells read (the 128 QN outputs of the output data
register among them). The sign-off command counts 247 rerouted nets, four
more, so the router redrew a few nets beside them; a comparison of the start
and final DEF names one, ``_10029_``, whose wire passes the new cells. Every
new cell landed within 1.8 um of its named neighbour (median 0.5 um).

Before and after
~~~~~~~~~~~~~~~~

Sign-off figures of the top, 1.1 from run D2 and 1.2 from E1:

============================  ============  ============
figure                        1.1 (D2)      1.2 (E1)
============================  ============  ============
setup at SS, func             +48.3 ps      +48.2 ps
setup at FF, func             +245.7 ps     +243.3 ps
hold at SS                    +37.1 ps      +37.1 ps
hold at FF                    +11.3 ps      +11.3 ps
setup at SS, shift            +438.1 ps     +176.1 ps
drop, VDD                     1.48%         1.48%
drop, VSS                     1.35%         1.35%
power at TT                   154.44 mW     154.44 mW
registers                     3,010         3,014
placed cells                  15,577        15,658
wire length                   189,163 um    192,165 um
============================  ============  ============

The shift mode's worst setup is now the new crossing from the clear mask bit
into the flag, which both modes bound at 888.8 ps: +176.1 ps at SS. The flag
into its synchroniser has +238.0 ps. The frozen check's figures: 81 cells
added, 0 removed, 0 moved, 0 resized, 247 nets rerouted.

Flat timing (EF1) is the same as DF2 to the tenth of a picosecond, since no
path inside a tile and none of the 96 loops changed. The scan shift passed on
every chain: the first ``clk`` chain has 8,805 flops (8,804 in D2) and the
``pclk`` chain 197 (194). The hand-off check's path out through
``m_axis_tvalid`` reads +672.7 ps of setup and +177.6 ps of hold, against
+693.7 and +162.7 ps in D2, because the flag's logic now reads that
register's output.

Function
~~~~~~~~

The bench's cases for release 1.2 come from the model with the flag
(``tests/cases_l6eco``), and every run compares ERROR with the model after
each job. Coverage at the top is 99.7% of lines and 99.2% of branches, and
the mutant draw caught 30 of 30 and 19 of 20 in control. No drawn mutant
fell in the flag's own logic; its one survivor is 1.1's lane clock-gate
survivor (``step[5]`` inverted in the pending term), which ``make lane-gates``
catches. ``make full-scale-mutants`` applies ten faults of the flag's logic
and sees the bench's full-scale run fail on each, as the step ``full-scale``
shows.
