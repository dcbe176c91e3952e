Metal revision 1 edits, run O1
==============================

Run O1 is the series of ECO stage runs that settled the edits of
``eco/output_held/metal_revision_1.tcl``, each ``flow/metal_eco.tcl`` on
release 1.4's routed top (DEF and GDS equal to its recorded digests) at 8
threads, between commits d8abbed and eaeafa2. Each trial changed one thing.
The stage's slacks are the flow's, with its own extraction. Trials 1 to 4
were run by hand with the stage's environment; trials 5 and 6 by
``make VARIANT=1g25m1 route-aerial_engine``.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - crossing arrival, slack (bound 752 ps)
     - hold at FF, new flop
     - top setup at SS
   * - 1
     - one stretch through six spine and north buffers, sample gate straight
       into its flop, crossing nets given M6 and M7
     - 722.2 ps, +29.8 ps
     - -30.2 ps (-38.7 ps at SS)
     - +27.1 ps
   * - 2
     - delay of two buffers and one inverter pair before the sample flop
     - 729.6 ps, +22.4 ps
     - +2.3 ps
     - +22.4 ps
   * - 3
     - M6 and M7 enforced by a second routing session per net
     - 740.4 ps, +11.6 ps
     - +1.9 ps
     - +11.6 ps
   * - 4
     - no layer range, a second inverter pair
     - 738.2 ps, +13.8 ps
     - +10.1 ps
     - +13.8 ps
   * - 5
     - read select moved to STATUS's decode ``_08551_``
     - 772.4 ps, -19.9 ps
     - +11.1 ps
     - stage failed
   * - 6
     - second core register in group 15's flop, crossing from there
     - 445.4 ps, +307.0 ps
     - +11.0 ps
     - +26.8 ps

Hold
----

The ready input counts from the mean clock arrival (0 ps minimum input
delay), and group 20's first flop is clocked 373 ps into the tree at SS
against the 320 ps of the ready path's launch, so the gate straight into the
flop missed hold by 38.7 ps at SS and 30.2 ps at FF. Two of the group's
buffers and two inverter pairs (six of its cells) give +11.0 ps at FF. One
pair left +2.3 ps, too little against the few picoseconds by which sign-off's
extraction can differ from the stage's.

The crossing
------------

In one stretch the crossing's arrival at SS moved between 722 and 772 ps from
trial to trial, with the router's choice of layers for the other touched nets,
against 752 ps after the flop's setup. Each BUFx2 stage took 75 to 110 ps, most
of it the cell's own delay at SS; the wire's resistance was the smaller part.
Trial 3 shows that M6 and M7 did not help here: the global routes of the
crossing's nets lay on M6 and M7, but the detailed router still ran four of
the seven stages on M4, with more vias, and the arrival rose by 11 ps. Trial
5 then missed by 19.9 ps with no change to the crossing at all.

So the sample is registered a second time in spine group 15's first flop, one
core cycle later, as the plan allows where the bound cannot be met, and the
crossing starts there: 445.4 ps against 752 ps. The stretch from group 20 to
group 15 is a core path with 274.4 ps of slack on the 800 ps period. The
specification and the RTL patch state the second register.

The read select
---------------

Trial 4's sign-off (``--only frozen,equiv,rtl,crossings``) failed ``equiv``
and ``rtl`` on ``u_apb_registers.apb_prdata[3]`` alone. The edits had taken
``_08553_`` for STATUS's decode; it is REVISION's. With ``_08551_`` both
checks passed, every register paired and no ``[[retimed]]`` entry, and
``crossings`` passed once its entry named group 15's flop as the source.

The final stage report
----------------------

::

    metal_eco: cells: 147064, against 147064 at the start; 0 added, 0 removed, 0 moved, 0 resized
    metal_eco: nets: 31 rerouted by the edits, 31 with changed wires in all
    metal_eco: spare cells used: 17
    metal_eco: SS: setup 26.8 ps, TNS 0.0 ps, hold 41.6 ps
    metal_eco: FF: setup 169.5 ps, TNS 0.0 ps, hold 11.0 ps
    metal_eco: 0 slew, 0 capacitance and 0 fanout violations
    metal_eco: path spine: slack 274.4 ps against a 800 ps clock period, arrival 778.5 ps at SS
    metal_eco: path crossing: slack 307.0 ps against a 800 ps maximum delay, arrival 445.4 ps at SS
    metal_eco: routing: 0 violations with the fill

The top's worst setup path at SS is ``m_axis_tready`` into the output FIFO's
data, +26.8 ps here against +31.8 ps in the same stage on 1.4's layout (run
M1's trial), since the buffered ready now also reaches group 20's NOR2 about
12 um away. What was not checked in O1: the bench (written beside it) and
sign-off's physical checks, which follow in the full sign-off.
