Net survey for metal revision 1, run N1
=======================================

Run N1 is ``make VARIANT=1g25m1 net-survey`` on release 1.4's routed top,
rebuilt by make from committed files with its DEF and GDS equal to the
digests of ``runs/release_1.4_layouts.txt`` (``make layouts-1.4``: "4 of 4
equal"). The script, ``scripts/net_survey.tcl``, reads the routed database,
extracts its wires, lists the nets that the change reads and the free cells
of every spare group, and then makes the edits of
``eco/output_held/metal_revision_1.tcl`` in memory, without routing, to time
them on placement estimates with M4 and with M6 wires. Its report is
``build/1g25m1/aerial_engine/reports/net_survey.rpt``. It ran twice: at
commit a7aded6 with the crossing in one stretch, and at commit eaeafa2 with
the final edits.

The nets were first found by reading the routed netlist by hand, before any
edit was made. The survey script was written after the first ECO runs (run O1)
and repeats that reading, so its predictions below were computed after O1's
routed figures were known, not before. Every figure in it is at SS unless
named otherwise.

Nets that the change reads
--------------------------

::

    m_axis_tready port: net m_axis_tready from port m_axis_tready at (540.5, 137.3) um, 1.09-1.37 fF at SS
        load input2158/A (BUFx6f_ASAP7_75t_SL), 1.8 um away
    ready after its input buffer: net net2158 from input2158/Y (BUFx6f_ASAP7_75t_SL) at (538.8, 137.2) um, 1.83-2.53 fF at SS
        load _19368_/A (AND4x1_ASAP7_75t_SL), 0.9 um away
        load _17267_/A (INVx2_ASAP7_75t_SL), 1.2 um away
        load _17036_/B (AND3x1_ASAP7_75t_SL), 0.7 um away
    inverted valid: net _02996_ from u_output_fifo.m_axis_tvalid$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) at (535.0, 136.6) um, 1.25-1.56 fF at SS
    STATUS select: net _08551_ from _16518_/Y (AND2x2_ASAP7_75t_R) at (54.7, 265.1) um, 3.78-4.07 fF at SS
        load _16600_/B2, _16594_/A1, _16589_/A2 (status bits 2, 1 and 0)
    REVISION select, beside it: net _08553_ from _16519_/Y (AND2x2_ASAP7_75t_R), eight loads (metal revision bits)
    read value bit 3: net _08643_ from _16606_/Y (AO21x1_ASAP7_75t_R), one load, _16607_/A2, the data register's hold mux
    metal revision bit 0, low tie: net _08552_, one load, _16589_/B1

The port net drives only its input buffer, so the change takes the buffer's
output. The output register of ``m_axis_tvalid`` has only an inverted output
(SDFHx1), so ``m_axis_tvalid & ~m_axis_tready`` is one NOR2 of that output
and the buffered ready. The first reading took ``_08553_`` for STATUS's
decode: it is REVISION's (0x018), whose eight loads are the metal revision
bits, and sign-off's ``equiv`` and ``rtl`` failed on ``apb_prdata[3]`` with
it (run O1, trial 5). STATUS's decode is ``_08551_``, which selects status
bits 0 to 2.

Spare cells
-----------

All 24 groups of the top have their 16 cells free (tie not counted). The
change uses groups along its path: group 20 beside the output FIFO, groups
19, 17, 15 and 13 on the spine, group 4 at the sequencer and group 11 at the
status counters on the way north, and the APB group. The path's spans are
59, 95, 92 and 94 um along the spine, then 113, 83 and 71 um to the APB
group, about 607 um in all. No group needs more than it has: group 20 gives
eight of its cells, the others one to three.

Predictions on placement estimates
----------------------------------

Timing of the edits on placement estimates, against the same estimates
without them. Two layouts of the edits were surveyed: the crossing in one
stretch from group 20 to the APB group, and the crossing from a second core
register in group 15 (the final form).

.. list-table::
   :header-rows: 1

   * - figure
     - M4 wires
     - M6 wires
     - routed (run O1)
   * - worst setup through the buffered ready, change
     - -4.5 ps
     - -1.0 ps
     - -4.0 ps at the top
   * - crossing in one stretch, arrival (bound 752 ps after setup)
     - 990.3 ps
     - 908.5 ps
     - 722 to 772 ps
   * - crossing from group 15, arrival
     - 645.1 ps
     - 593.8 ps
     - 445.4 ps
   * - group 20 to group 15, slack on the 800 ps period
     - +227.2 ps
     - +262.2 ps
     - +274.4 ps
   * - hold at FF into the sample flop (with the delay cells)
     - +7.0 ps
     - +6.5 ps
     - +11.0 ps
   * - worst slew into the rewired cells
     - 307.5 ps
     - 283.1 ps
     - see sign-off's ``electrical``

The estimates are pessimistic against the routed wires by 150 to 250 ps on
the long crossing, so the survey alone would have put the one-stretch
crossing far over its bound. With 1.4's flat worst path at +6.2 ps (run H2),
the ready net's new load predicts about +1.7 ps in flat timing (M4
estimate); release 1.5's flat timing gave +1.9 ps. The new sample flop's hold
at FF straight from the gate was -30.2 ps routed (-38.7 ps at SS), which the
delay cells of group 20 mend.
