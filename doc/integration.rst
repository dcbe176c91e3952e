Integrating the aerial-image engine
===================================

The aerial-image engine, ``aerial_engine``, computes the reference image of a
photomask by Abbe summation. It takes kernel sets and mask rows on a 128-bit
AXI4-Stream input, returns rows of 32-bit intensities on a 128-bit AXI4-Stream
output, and has APB registers for control and status. It is built on ASAP7
with a core clock ``clk`` of 1.125 GHz (888.8 ps) and an APB clock ``pclk`` of
100 MHz. You receive it as a hard block. Eight copies of the lane tile,
``lane_tile``, stand in two rows of four beside an east-west spine, and the
top's own logic and eight SRAMs (four ``fakeram_256x128`` for the kernels and
four ``fakeram_256x64`` for the mask rows) lie at the west end. What the engine
computes and how it is driven are given in the specification and in the
interface description.

This guide describes release 1.0, commit d44ee17, which both levels passed
sign-off on in run U0, with the sign-off command's release bars. Its top is
the top of the earlier runs R2 to R4, byte for byte, with the core reset ECO
(see Resets), and the figures in this guide are taken from U0 unless another
run is named. Its last sections describe release 1.1,
the six-lane derivative, where it differs from 1.0, and the error flag that
release 1.2 adds to it.

Views
-----

``make handoff`` writes the views below into ``build/handoff/``, and
``make handoff-check`` reads the top's LEF and Liberty back as a consumer would
and times one path into the block and one out of it. The tile's LEF and
Liberty views are the ones that the top was built and signed off on.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``aerial_engine.gds``
     - layout of the top with the tiles merged. The SRAMs are black boxes,
       since the kit holds only their abstracts, and you must merge your SRAM
       layouts into them.
   * - ``lane_tile.gds``
     - layout of the tile
   * - ``aerial_engine.v``
     - final netlist of the top, with the tiles as instances
   * - ``aerial_engine_power.v``
     - final netlist of the top with supply pins
   * - ``lane_tile.v``
     - final netlist of the tile
   * - ``aerial_engine_ss.spef``, ``aerial_engine_ff.spef``
     - parasitics of the top at the slow and the fast corner
   * - ``lane_tile_ss.spef``, ``lane_tile_ff.spef``
     - parasitics of the tile at the slow and the fast corner
   * - ``aerial_engine_func.sdc``, ``aerial_engine_shift.sdc``
     - constraints of the top in mission mode and in scan shift, each standing
       alone, with the port delays written as numbers resolved at SS
   * - ``lane_tile_func.sdc``, ``lane_tile_shift.sdc``
     - constraints of the tile in the same two modes
   * - ``aerial_engine.lef``
     - outline, signal pins on the edges, VDD and VSS on M8 and M9,
       obstructions from M1 to M7
   * - ``lane_tile.lef``
     - outline, signal pins on M5, VDD and VSS on M6, obstructions from M1 to
       M6
   * - ``aerial_engine_ss.lib``, ``aerial_engine_ff.lib``,
       ``aerial_engine_tt.lib``
     - timing views of the top at SS, FF and TT in mode ``func``, with the
       clocks ``clk`` and ``pclk``
   * - ``lane_tile_ss.lib``, ``lane_tile_ff.lib``, ``lane_tile_tt.lib``
     - timing views of the tile at SS, FF and TT
   * - ``MANIFEST.txt``
     - the files in ``build/handoff/`` with their sizes and checksums

The slow and the fast SPEF hold the same extraction, because the kit has one
set of RC rules for both corners. The netlists leave out the tap, filler and
decap cells.

The stand-alone SDC files give each port delay as the budget plus the clock
arrival at the block's reference register, resolved at SS, so they hold for
timing at SS only. At SS, input paths time exactly as under the block's own
constraints. Used with the FF views, they delay every input's early data by
the clock's earlier arrival at FF, and so read input hold better than it is,
and output setup better by the same amount, by about the difference of the
clock's mean arrival between the corners (ps, from the clock reports of each
release's routed top and tile, runs U0 to U7):

=======  =============  ==============  ====================
release  ``clk`` (top)  ``pclk`` (top)  ``clk`` (tile)
=======  =============  ==============  ====================
1.0      112.1          21.9            66.2
1.1      116.9          31.6            66.7
1.2      117.0          31.7            66.7
1.3      112.4          28.3            67.8
1.4      114.7          83.5            70.0
1.5      114.8          83.5            70.0
1.6      117.0          30.7            72.2
1.7      117.5          34.5            72.2
=======  =============  ==============  ====================

At SS, output paths read up to 40.7 ps
worse at the top and 8.7 ps worse in the tile, because a plain number cannot
carry the clock reconvergence credit between the launching register and the
reference register. The top's Liberty views leave out the exceptions between
``clk`` and ``pclk`` (the crossings' maximum delays and hold false paths), so
a port path that crosses between the clocks inside the engine can read
tighter there than it is.

Outline and layers
------------------

==================  ========================================================
die                 497.34 x 248.67 um (2:1)
die area            123,673.5 um2 (0.124 mm2)
core                495.18 x 246.51 um, 1.08 um inside the die on each side
placed cells        15,831 in the top, 69.6% of the core with the macros
==================  ========================================================

These are the figures of run U0. The die is 9,210 placement sites (0.054 um)
wide and 921 rows (0.27 um) high, so it falls on the kit's placement grid.
Twelve engines take 1.484 mm2.

The block was built, timed and analysed in orientation R0 only. The M8 straps
run east-west and the M9 straps north-south, and the pins are on M4 and M6 on
the west and east edges and on M5 and M7 on the north edge. Do not rotate the
block by 90 degrees, because its pins and straps would then run across their
layers' directions. A mirrored placement keeps the directions but moves the
streams or the APB pins to the opposite edge, and was not checked.

The top routes its signals on M2 to M7 and has no signal wire on M8 or M9. The
LEF blocks M1 to M7, and the vias between them, over the whole die. On M8 and
M9 it holds only the supply straps (see Power). Wires of the chip over the
engine were not part of its extraction.

Pins
----

The engine has 366 signal pins, all on the die's edge, and the supply pins VDD
and VSS. The input stream and ``clk`` enter on the west edge at the spine, the
output stream leaves on the east edge at the spine, and the APB and scan pins
are on the north edge above the kernel store. The south edge has no pin.

==================  ====  ==================================
interface           pins  edge
==================  ====  ==================================
AXI4-Stream input   131   west
AXI4-Stream output  131   east
APB                 81    north
clocks and resets   4     west and north
scan                19    north
all                 366
==================  ====  ==================================

In the tables below, positions are pin centres in um from the die's
south-west corner, measured along the edge (y on the west and east edges, x
on the north edge), as the DEF of run U0 places them. Where a bus uses two
layers, the number of pins on each is given in parentheses.

AXI4-Stream input
~~~~~~~~~~~~~~~~~

========================  ====  =====  ====  =================  ==================
port                      dir   width  edge  layer              position (um)
========================  ====  =====  ====  =================  ==================
``s_axis_tdata[127:0]``   in    128    west  M4 (74), M6 (54)   y 119.29 to 129.23
``s_axis_tvalid``         in    1      west  M6                 y 127.18
``s_axis_tlast``          in    1      west  M6                 y 126.67
``s_axis_tready``         out   1      west  M4                 y 127.26
========================  ====  =====  ====  =================  ==================

AXI4-Stream output
~~~~~~~~~~~~~~~~~~

========================  ====  =====  ====  =================  ==================
port                      dir   width  edge  layer              position (um)
========================  ====  =====  ====  =================  ==================
``m_axis_tdata[127:0]``   out   128    east  M4 (76), M6 (52)   y 119.29 to 129.23
``m_axis_tvalid``         out   1      east  M4                 y 125.53
``m_axis_tlast``          out   1      east  M4                 y 125.44
``m_axis_tready``         in    1      east  M4                 y 125.72
========================  ====  =====  ====  =================  ==================

APB
~~~

========================  ====  =====  =====  =================  ==================
port                      dir   width  edge   layer              position (um)
========================  ====  =====  =====  =================  ==================
``apb_psel``              in    1      north  M5                 x 65.53
``apb_penable``           in    1      north  M5                 x 3.61
``apb_pwrite``            in    1      north  M5                 x 65.72
``apb_paddr[11:0]``       in    12     north  M5 (9), M7 (3)     x 66.77 to 68.12
``apb_pwdata[31:0]``      in    32     north  M5 (18), M7 (14)   x 2.17 to 63.06
``apb_prdata[31:0]``      out   32     north  M5 (19), M7 (13)   x 66.26 to 74.94
``apb_pready``            out   1      north  M7                 x 66.00
``apb_pslverr``           out   1      north  M5                 x 68.51
========================  ====  =====  =====  =================  ==================

The registers decide an access in its setup phase, so ``apb_penable`` and the
bits of ``apb_pwdata`` above bit 5 are not read.

Clocks and resets
~~~~~~~~~~~~~~~~~

========================  ====  =====  =====  =================  ==================
port                      dir   width  edge   layer              position (um)
========================  ====  =====  =====  =================  ==================
``clk``                   in    1      west   M4                 y 122.65
``rst_n``                 in    1      west   M4                 y 124.19
``pclk``                  in    1      north  M5                 x 69.76
``presetn``               in    1      north  M7                 x 63.44
========================  ====  =====  =====  =================  ==================

Scan pins
~~~~~~~~~

========================  ====  =====  =====  =================  ==================
port                      dir   width  edge   layer              position (um)
========================  ====  =====  =====  =================  ==================
``scan_en``               in    1      north  M7                 x 103.50
``scan_in[7:0]``          in    8      north  M5 (5), M7 (3)     x 103.07 to 103.45
``scan_in[8]``            in    1      north  M7                 x 2.13
``scan_out[7:0]``         out   8      north  M5 (5), M7 (3)     x 103.55 to 103.93
``scan_out[8]``           out   1      north  M5                 x 98.94
========================  ====  =====  =====  =================  ==================

Clocks
------

``clk`` has a period of 888.8 ps and ``pclk`` of 10 ns. The two are unrelated,
and you must time them as asynchronous. Each signal that crosses between them
passes a two-stage synchroniser or a Gray-coded counter (the specification,
section Clocking), and the block's constraints bound each crossing to one
``clk`` period.

Insertion delay
~~~~~~~~~~~~~~~

The clock arrivals below are measured from the clock pin on the extracted
layout of run U0, each midway between its early and late value with the
derates applied, in ps.

========================  =====  =====  =====  =====  =====  =====  =====
sinks                     count  SS     SS     SS     FF     FF     FF
                                 min    mean   max    min    mean   max
========================  =====  =====  =====  =====  =====  =====  =====
top registers on ``clk``  2,827  315.6  327.1  353.6  208.4  215.0  227.4
tile registers            8      349.1  350.7  351.7  228.2  230.6  234.8
SRAM clock pins           8      336.6  345.2  353.6  218.9  223.5  227.4
registers on ``pclk``     194    57.7   58.9   60.0   35.9   37.0   39.0
========================  =====  =====  =====  =====  =====  =====  =====

The tile registers are counted once for each tile, as the arrival at its
``clk`` pin plus the tile's mean insertion delay (178.3 ps at SS and
112.1 ps at FF). They arrive 23.6 ps (SS) and 15.6 ps (FF) after the mean of
the top's registers.

What the port budgets count from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port budget counts from the mean arrival of its clock at the top's
registers, not from the clock pin. An input delay of 400 ps on
``s_axis_tdata`` means that a beat may reach the pin up to 400 ps after the
clock edge reaches the engine's registers, which at SS is itself 327 ps after
the edge at the ``clk`` pin. In the delivered views this mean is the one in
the table above, 327.1 ps at SS and 215.0 ps at FF for ``clk``, and 58.9 ps
and 37.0 ps for ``pclk``. The stand-alone SDC resolves the budgets at SS
against a register whose clock arrives at that mean.

The sign-off of run U0, with an extraction of its own, measured the
mean as follows, in ps:

==========  =====  =====  =====
clock       SS     TT     FF
==========  =====  =====  =====
``clk``     337.8  264.3  225.2
``pclk``    58.8   44.4   37.0
==========  =====  =====  =====

Its ``clk`` mean is about 10 ps later than that of the delivered views, and
the difference was not analysed. The registers on port paths (407 on ``clk``
and 43 on ``pclk``) lie within 14.4 ps of the sign-off's mean at SS.

To use the budgets as written, balance your clock tree so that the registers
that drive and capture the engine's ports see each clock edge at the same time
as the engine's registers. In clock tree synthesis this means giving the
``clk`` pin an insertion delay of 327 ps at SS (215 ps at FF) and the ``pclk``
pin one of 59 ps (37 ps), so that your tree reaches these pins that much
earlier than your own registers. Your tree and the engine's need not scale
alike from SS to FF, so check hold at FF after balancing at SS. The Liberty
views of the top include its clock tree, so a timing run with them sees the
insertion delay at every corner.

Port budgets
~~~~~~~~~~~~

In mode ``func`` the ports have these budgets, in ps against the mean arrival
above. The maximum delay is the share of the period outside the engine, and
the minimum of 0 means that hold was checked against an outside path of no
delay.

.. list-table::
   :header-rows: 1
   :widths: 44 10 15 15 16

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
     - left inside
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - ``clk``
     - 400, 0
     -
     - 489
   * - ``s_axis_tready``
     - ``clk``
     -
     - 445, 0
     - 444
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - ``clk``
     -
     - 445, 0
     - 444
   * - ``m_axis_tready``
     - ``clk``
     - 400, 0
     -
     - 489
   * - ``scan_en``, ``scan_in[7:0]``
     - ``clk``
     - 400, 0
     -
     - 489
   * - ``scan_out[7:0]``
     - ``clk``
     -
     - 445, 0
     - 444
   * - APB inputs, ``scan_in[8]``
     - ``pclk``
     - 4,000, 0
     -
     - 6,000
   * - APB outputs, ``scan_out[8]``
     - ``pclk``
     -
     - 4,000, 0
     - 6,000

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output has a load
of 10 fF. Both clocks have 27 ps of setup and 8 ps of hold uncertainty, with
5% on-chip variation on cells and nets and 10% on the SRAMs. ``rst_n`` and
``presetn`` are bounded only to 888.8 ps from the pin to their synchronisers,
with no hold check. In mode ``shift`` both clocks run at 10 ns and each port
has 5 ns outside the engine, in and out.

The sign-off of run U0 gives these worst slacks in mode ``func``, in ps:

======  =======  ===============================  =====  ====================================
corner  setup    worst setup path                 hold   worst hold path
======  =======  ===============================  =====  ====================================
SS      +101.5   ``s_axis_tdata[22]`` to the      +19.6  ``scan_in[8]`` to the scan input of
                 input skid buffer                       an APB read-data register
TT      +202.2   ``m_axis_tready`` to the         +9.4   the same
                 output FIFO
FF      +250.9   ``m_axis_tready`` to the         +1.9   the same
                 output FIFO
======  =======  ===============================  =====  ====================================

The worst paths start at ports, so these margins are what the engine leaves
beyond its budgets. The hold margin of 1.9 ps at FF on ``scan_in[8]`` holds
only if that pin changes no earlier than the ``pclk`` edge at the engine's
registers, which a balanced tree gives you.

Resets
------

Both resets are active low and may change at any time relative to the clocks.
``rst_n`` resets the core, in the ``clk`` domain, and ``presetn`` resets the
APB registers, in the ``pclk`` domain. Each pin enters a two-stage synchroniser
on its clock, whose stages have no reset. Assertion and release therefore
both take effect on clock edges, and each clock must run while its reset is
low. ``pclk`` may stop between APB accesses, and ``clk`` while the engine is
idle and no ERROR write is under way. After ``pclk`` restarts, the registers
show the core's state within four ``pclk`` cycles. Behind its synchroniser
the core reset is registered once more, and once again for each tile, and
each flip-flop that has a reset takes it synchronously (the specification,
section Resets).

The tiles take the core reset two ``clk`` cycles after the top's blocks. The
core reset register therefore stays low for at least four cycles once it has
fallen, so the top's blocks leave reset only after the tiles' reset has
reached every port between them. The specification gives no minimum reset
length: a core reset that one to three edges sample acts as one of four
cycles, and a longer one is passed on as it is. The shortest core reset that the testbench
applies is one ``clk`` cycle, during a tile's result transfer; at start-up it
holds both resets low for at least four ``pclk`` cycles.

No order is required between the two resets. Each domain can be reset alone:

* ``rst_n`` alone resets the stream input, job queue, kernel set, mask buffer
  pointers, sequencer, feeders, tiles, result collector, output FIFO, error
  flags and counts. A packet in flight on the input is cut, and the first beat
  taken after the reset is read as a header, so the rest of the cut packet is
  dropped with HEADER set. A row in flight on the
  output is cut without TLAST. The SRAMs keep their contents but are not read
  again until rewritten. ENABLE keeps its value.
* ``presetn`` alone returns ENABLE to 0 and abandons a pending flag clear. The
  core keeps running and finishes the work it has accepted, but takes no new
  header until ENABLE is set again. Flags and counts keep their values.

The interface description (section Outcomes where requests meet) gives the
latencies of both resets:

=====================================  =========================================================
event                                  behaviour
=====================================  =========================================================
``rst_n`` sampled low                  ``m_axis_tvalid`` and ``s_axis_tready`` are low from the
                                       third rising edge of ``clk``
``rst_n`` sampled high                 ``s_axis_tready`` rises between the third and the sixth
                                       rising edge of ``clk`` (the sixth after a one-cycle
                                       reset), and the first beat taken is a header
APB access during a core reset         completes with no wait state, STATUS reads CORE_READY 0,
                                       and ERROR and the counts read 0 once the reset has
                                       reached them
ERROR write while STATUS reads         completes with no wait state and clears nothing, during
CORE_READY 0                           a core reset and up to four ``pclk`` cycles after it, so
                                       clear ERROR once STATUS reads CORE_READY 1
``presetn`` low                        ``apb_pready`` is low from the second rising edge of
                                       ``pclk``, so no access completes
first APB access after ``presetn``     an access whose setup phase is in the first cycle after
                                       ``presetn`` is sampled high gets at most 4 wait states,
                                       then completes
=====================================  =========================================================

After both resets ENABLE is 0, so the engine takes no header until software
writes 1 to CONTROL.ENABLE (address ``0x004``). STATUS.CORE_READY (bit 2) shows
when the core is out of reset. Send a kernel packet before the first job,
since a job header that arrives with no valid kernel set is dropped and sets
NO_KERNEL.

Every release's top carries the core reset's minimum length as an ECO on its
routed layout: three scan flops that hold the core reset register's last
three values, three inverters, an AND3 and an OA21, placed beside that
register, with no other cell added, moved or resized and 13 nets rerouted.
The flops join the core chain just ahead of the core reset register, so that
chain is three flops longer, and take its leaf clock. Release 1.2's and 1.5's
tops are made on 1.1's and 1.4's with the change already in place. The
tiles are unchanged. A release's figures in these notes are those of its
release run, U0 to U7 for releases 1.0 to 1.7, on the commit that the
README names; a figure that names an earlier run comes from the release's
layout before this ECO, which the ECO leaves as it was but for its own cells
and wires.

Power
-----

The top has one supply pair, VDD and VSS, on a mesh of M8 and M9 straps over
the whole die, with M7 straps down to the tiles' M6 pins and M5 grids over the
SRAMs. The LEF gives the M8 and M9 straps as the supply pins. In run U0 they
are:

=====  ===========  ======  =========  =======  ===============================
layer  direction    width   per net    pitch    first centre line
=====  ===========  ======  =========  =======  ===============================
M9     north-south  1.6 um  46 straps  10.8 um  VDD at x 9.68 um, VSS at x 6.48 um
M8     east-west    1.6 um  23 straps  10.8 um  VDD at y 9.68 um, VSS at y 6.48 um
=====  ===========  ======  =========  =======  ===============================

The VDD and VSS straps of a pair are 1.6 um apart, 3.2 um between centres.
The M9 straps run from y 1.07 um to 248.08 um and the M8 straps from about
x 3.5 um to 496.5 um.

Feed points
~~~~~~~~~~~

The static drop analysis of run U0 fed each net with ideal sources at 414
points, nine on each of the net's 46 M9 straps, every 25 um along the strap
from about y 24.5 um to y 224.5 um. They stand for a chip grid that crosses
each M9 strap every 25 um. Your grid must connect to all M9 straps at least
that densely, and its drop counts against what is left of the budget below.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off of run U0 computed the power at TT (0.7 V) on the testbench's
workload, 17,093 ns at the signed-off periods, with activity from a simulation
without cell delays, so glitch power is left out.

=============================  ===========
part                           power (mW)
=============================  ===========
eight tiles, 7.67 mW each      61.4
eight SRAMs                    65.6
the top's own cells            7.0
engine                         134.0
=============================  ===========

The SRAMs' power is an estimate. The analysis takes for each SRAM its
Liberty's power on the workload, about 3.2 mW, plus the specification's
figure (the specification, section Power), 6 mW for each ``fakeram_256x128``
and 4 mW for each ``fakeram_256x64``. That makes about 9.2 mW and 7.2 mW for
each, 65.6 mW for the eight. Twelve engines draw about 1.6 W on this
workload.

Static drop
~~~~~~~~~~~

At that power the static drop of run U0 was:

=====  ========  ===============  ================  ==============
level  net       drop             budget            worst place
=====  ========  ===============  ================  ==============
top    VDD       11.1 mV, 1.58%   2.2% (15.4 mV)    a clock buffer at (49.1, 85.1) um
top    VSS       9.5 mV, 1.36%    2.2% (15.4 mV)    an SRAM clock buffer at (49.0, 118.3) um
tile   VDD       2.0 mV, 0.29%    0.8% (5.6 mV)     a clock buffer at (24.3, 53.7) um in the tile
tile   VSS       2.0 mV, 0.28%    0.8% (5.6 mV)     the same buffer
=====  ========  ===============  ================  ==============

The tile's analysis feeds it with ideal supplies at its M6 pins, and the top's
at the feed points above. Only static drop was analysed.

The specification sets a static drop budget of 3% in all and shares it out
as 0.8% inside a tile and 2.2% at the top, since the drops add (the
specification, section Power). The budget left for your grid above the engine
is the total minus both shares, 3.0% - 0.8% - 2.2% = 0%, so by the
specification's shares nothing is left for the chip. The drops reached in run
U0 leave more. Adding each level's worst drop, as the specification does,
leaves 3.0% - 0.29% - 1.58% = 1.13% (7.9 mV) on VDD and 3.0% - 0.28% - 1.36% =
1.36% (9.5 mV) on VSS.

Scan
----

All registers are scanned with ``SDFHx1``. A tile has four chains. The top has
eight chains on ``clk`` and one on ``pclk``. Chain c (0 to 7) runs from
``scan_in[c]`` through tile chain c mod 4 of each tile in row c / 4, the north
row first and each row from west to east, and then through a share of the
top's ``clk`` registers to ``scan_out[c]``. Chain 8 holds the ``pclk``
registers. No chain ends on the first stage of a synchroniser.

Hold ``scan_en`` at 0 in mission mode. Through a buffer tree of its own, it
drives the scan enable of all scan registers and the test enable of all clock
gates. In mode ``func`` the scan pins are timed like the stream ports (see Port
budgets). Mode ``shift`` holds ``scan_en`` at 1 and runs both clocks at 10 ns
(100 MHz), with 5 ns outside the engine on each port. Chains 0 to 7 shift on
``clk`` and chain 8 on ``pclk``.

The chains of run U0 hold these flops, as traced in the stitched netlists:

=====  ==========  ============  ==========  =====  ======================
chain  clock       in the tiles  in the top  total  ``scan_out``
=====  ==========  ============  ==========  =====  ======================
0      ``clk``     4 x 1,820     352         7,632  not inverted
1      ``clk``     4 x 1,820     352         7,632  not inverted
2      ``clk``     4 x 1,820     352         7,632  not inverted
3      ``clk``     4 x 1,818     351         7,623  inverted
4      ``clk``     4 x 1,820     353         7,633  inverted
5      ``clk``     4 x 1,820     352         7,632  not inverted
6      ``clk``     4 x 1,820     352         7,632  not inverted
7      ``clk``     4 x 1,818     355         7,627  inverted
8      ``pclk``                  194         194    not inverted
=====  ==========  ============  ==========  =====  ======================

The tile's chains 0 to 2 hold 1,820 flops and its chain 3 holds 1,818. The
scan shift simulation of run U0 shifted a pattern through every chain of both
levels in order.

``SDFHx1`` has only an inverted output, and no chain has an inverter between
its flops, so a chain of N flops inverts N times. ``scan_out`` shows
``scan_in`` after N shift cycles, inverted when N is odd, which is the case
for chains 3, 4 and 7 of the top. The output of the flop at position i, counted
from 0 at ``scan_in``, shows the shifted bit inverted when i is even. The longest chain
takes 7,633 shift cycles, 76.3 us at 100 MHz. No test patterns and no fault
coverage are delivered.

What rests on estimates
-----------------------

* The SRAMs have only a typical timing view. Each corner takes it with twice
  the cell derate, 10% in place of 5%, and the sign-off counts the paths that
  touch the SRAMs as estimates.
* The static drop assumes a chip grid that feeds each M9 strap every 25 um,
  with no drop in the grid itself (see Feed points).
* The SRAMs' power in the power and drop figures is their Liberty's power plus
  the specification's 6 mW and 4 mW (see Power on the workload).

The sign-off of run U0 also checked some things only in part. The DRC deck ran
on 250 of the top's 1,250 windows and on 36 of the tile's 96 (run R2 ran a
second draw of each on the top before the core reset ECO, which may
overlap). The kit has no
LVS deck, so the GDS's metal and vias were traced to the cells' pins and no
device was extracted. The SRAMs have no layout in either check.

Reusing the tile
----------------

The tile can be placed on its own, with the views listed under Views (LEF,
Liberty at SS, FF and TT, GDS, netlist, SPEF and SDC). Its function and ports
are given in the interface description, section Tile ports. In run U0 its
outline is:

==================  =============================================================
die                 79.002 x 117.18 um (9,257.5 um2)
core                76.842 x 115.02 um (1.497:1), 57.7% used, margin 1.08 um
signal pins         126, all on M5 on the south edge, which is the short edge
supplies            VDD and VSS on M6, 22 east-west straps of each, 0.288 um
                    wide, 5.4 um apart within a net, from x 1.08 to 77.92 um
blocked layers      M1 to M6 over the whole tile
==================  =============================================================

In the engine the north row is placed as drawn, with its pins facing south to
the spine, and the south row is mirrored about the x axis so that its pins
face north. The pins lie in four groups, west to east, with the positions of
their shapes in the LEF:

===================  ===================================================  ====  ================
group                ports                                                pins  x (um)
===================  ===================================================  ====  ================
window               ``win_valid``, ``win_last``, ``win_row[3:0]``,       41    3.36 to 24.48
                     ``win_beat[2:0]``, ``win_data[31:0]``
taps, clock, reset   ``rst_n``, ``tap_valid``, ``tap_point[3:0]``,        64    27.12 to 60.38
                     ``tap_index[7:0]``, ``tap_re[15:0]``, ``clk``,
                     ``tap_im[15:0]``, ``tap_weight[15:0]``,
                     ``tap_accept``
results              ``res_request``, ``res_full``, ``res_valid``,        12    63.02 to 68.83
                     ``res_last``, ``res_data[7:0]``
scan                 ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``     9     71.47 to 75.70
===================  ===================================================  ====  ================

Each tile port is registered at the pin. The tile's sign-off configuration
gives each port 65% of the period outside the tile in mode ``func``, 578 ps
of input or output delay with a minimum of 0, which leaves 311 ps inside. The
budgets count from the mean clock arrival at the tile's registers, as at the
top, and mode ``shift`` gives each port 5 ns. ``rst_n`` of the tile is
synchronous and must come from a register on ``clk``, as the top drives it.

The insertion delay from the tile's ``clk`` pin to its 7,278 registers in run
U0, in ps:

======  =====  =====  =====  ======
corner  min    mean   max    spread
======  =====  =====  =====  ======
SS      171.1  178.3  190.2  19.1
FF      106.3  112.1  119.6  13.3
======  =====  =====  =====  ======

The tile's sign-off of run U0 has +23.5 ps of setup at SS and +6.0 ps of hold
at FF, 7.67 mW on the workload at TT, and the drops given under Static drop.

The tile's Liberty views were written from the routed tile one corner per
session, on the built clock tree, so that their arcs carry its insertion
delay. The session read the tile's mission-mode constraints without their
input drivers, so the arcs leave out the ``BUFx4_ASAP7_75t_R`` that those
constraints put on every input, and your own driver counts in full. The LEF
was written in the SS session.

The six-lane derivative, release 1.1
------------------------------------

Release 1.1 is the specification's planned configuration, six lanes in each
tile (``LANES = 6``): 48 pixels a pass and 96 field-accumulator loops, at the
same 256 cycles per source point. It is built from the same RTL with the
configuration package ``rtl/l6/engine_config.sv`` and its own outline, by
``make VARIANT=l6``. Its release commit is named in the README; it passed
sign-off at both levels with the release bars in run U1, and every figure in
this section is U1's. U1's top is that of the first derivative run D1 and of
the release run D2, byte for byte, with the core reset ECO; D1's record gives
the analysis.

What differs from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The engine is wider and taller, and every pin and strap position moves
  with the outline. The pins, their names, widths, edges and layers are
  those of 1.0, so the port list and the interface description hold as they
  are, apart from what ``LANES`` sets.
* An output row is 48 pixels, 12 beats of 128 bits (8 in 1.0). The ID
  register reads ``0x41494706``.
* Everything else under the earlier sections holds: clocks, port budgets and
  modes, resets and their order, supply and grid structure, the feed-point
  rule, scan structure and what rests on estimates. The figures that change
  are below.

Views
~~~~~

``make VARIANT=l6 handoff`` writes the same files as for 1.0 into
``build/l6/handoff/``, with a manifest, and ``make VARIANT=l6 handoff-check``
reads them back. The tile's views are the six-lane tile's.

Outline
~~~~~~~

==================  ========================================================
die                 536.22 x 268.11 um (2:1)
die area            143,765.9 um2 (0.144 mm2)
core                534.06 x 265.95 um, 1.08 um inside the die on each side
placed cells        15,585 in the top, 68.6% of the core with the macros
==================  ========================================================

The die is 9,930 placement sites wide and 993 rows high. Twelve engines take
1.725 mm2. The tiles stand in the same two rows of four, 8.0 um apart, with
the 12 um spine between the rows and the SRAMs at the west end.

Pins
~~~~

Positions in um from the die's south-west corner, as U1's DEF places them:

========================  =====  =====  =================  ==================
port                      width  edge   layer              position (um)
========================  =====  =====  =================  ==================
``s_axis_tdata[127:0]``   128    west   M4 (73), M6 (55)   y 128.99 to 138.97
``s_axis_tvalid``         1      west   M6                 y 138.58
``s_axis_tlast``          1      west   M6                 y 138.45
``s_axis_tready``         1      west   M4                 y 138.49
``m_axis_tdata[127:0]``   128    east   M4 (74), M6 (54)   y 128.99 to 138.97
``m_axis_tvalid``         1      east   M4                 y 136.09
``m_axis_tlast``          1      east   M4                 y 136.38
``m_axis_tready``         1      east   M6                 y 136.14
``clk``                   1      west   M4                 y 137.72
``rst_n``                 1      west   M4                 y 134.56
``apb_psel``              1      north  M5                 x 53.82
``apb_penable``           1      north  M5                 x 3.61
``apb_pwrite``            1      north  M5                 x 54.20
``apb_paddr[11:0]``       12     north  M5 (9), M7 (3)     x 54.49 to 55.76
``apb_pwdata[31:0]``      32     north  M5 (19), M7 (13)   x 2.17 to 51.71
``apb_prdata[31:0]``      32     north  M5 (17), M7 (15)   x 54.74 to 62.17
``apb_pready``            1      north  M7                 x 53.97
``apb_pslverr``           1      north  M7                 x 55.63
``pclk``                  1      north  M5                 x 57.66
``presetn``               1      north  M5                 x 51.13
``scan_en``               1      north  M7                 x 103.50
``scan_in[7:0]``          8      north  M5 (5), M7 (3)     x 103.07 to 103.45
``scan_in[8]``            1      north  M7                 x 2.13
``scan_out[7:0]``         8      north  M5 (5), M7 (3)     x 103.55 to 103.93
``scan_out[8]``           1      north  M7                 x 99.54
========================  =====  =====  =================  ==================

Clocks and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals from the clock pin on U1's extracted layout, each midway between its
early and late value with the derates applied, in ps:

========================  =====  =====  =====  =====  =====  =====  =====
sinks                     count  SS     SS     SS     FF     FF     FF
                                 min    mean   max    min    mean   max
========================  =====  =====  =====  =====  =====  =====  =====
top registers on ``clk``  2,827  348.5  354.0  372.8  226.8  237.1  248.0
tile registers            8      360.9  362.8  364.7  240.1  241.7  243.4
SRAM clock pins           8      356.1  365.3  372.8  234.7  242.8  248.0
registers on ``pclk``     194    86.4   88.0   88.9   55.1   56.4   57.1
========================  =====  =====  =====  =====  =====  =====  =====

The tile registers add the tile's own mean insertion delay (183.0 ps at SS,
116.3 ps at FF) to the arrival at each tile's ``clk`` pin. They arrive 8.8 ps
(SS) and 4.6 ps (FF) after the mean of the top's registers. The port budgets
count from the mean at the top's registers, as in 1.0: in clock tree
synthesis, give the ``clk`` pin an insertion delay of 354 ps at SS (237 ps at
FF) and the ``pclk`` pin one of 88 ps (56 ps). U1's sign-off, with its own
extraction, measured the means at 367.6 ps (SS), 290.0 ps (TT) and 249.2 ps
(FF) for ``clk`` and 86.9, 66.2 and 55.9 ps for ``pclk``; its ``clk`` mean is
13.6 ps later at SS than the table's, and the difference was not analysed.
The registers on port paths lie within 13.6 ps of the sign-off's mean at SS.

Worst slacks
~~~~~~~~~~~~

The budgets and modes are 1.0's. U1's sign-off gives these worst slacks in
mode ``func``, in ps:

======  =======  ===============================  =====  ====================================
corner  setup    worst setup path                 hold   worst hold path
======  =======  ===============================  =====  ====================================
SS      +48.3    inside the job queue             +37.1  the job queue's count to the scan
                                                         input of a window-feeder register
TT      +183.2   ``s_axis_tdata[14]`` to the      +23.1  the same
                 input skid buffer
FF      +246.1   ``m_axis_tready`` to the         +11.3  a stream-input register to the scan
                 output FIFO                             input of the skid buffer
======  =======  ===============================  =====  ====================================

Unlike in 1.0, the worst hold paths lie inside the engine; the path from
``scan_in[8]``, 1.9 ps at FF in 1.0, does not set the worst hold here.

Power and drop
~~~~~~~~~~~~~~

The supply structure is 1.0's. In U1 the LEF gives these supply straps:

=====  ===========  ======  ===========  =======  ===============================
layer  direction    width   straps       pitch    first centre line
=====  ===========  ======  ===========  =======  ===============================
M9     north-south  1.6 um  49 each      10.8 um  VDD at x 9.68 um, VSS at x 6.48 um
M8     east-west    1.6 um  24 VDD,      10.8 um  VDD at y 9.68 um, VSS at y 6.48 um
                            25 VSS
=====  ===========  ======  ===========  =======  ===============================

The drop analysis fed each net at 490 points, ten on each of its 49 M9
straps, every 25 um from y 21.6 um to y 246.6 um: your grid must cross every
M9 strap at least that densely. Power at TT on the testbench's workload
(17,263 ns), with the SRAMs taken as in 1.0:

=============================  ===========
part                           power (mW)
=============================  ===========
eight tiles, 10.24 mW each     81.95
eight SRAMs                    65.57
the top's own cells            6.92
engine                         154.45
=============================  ===========

=====  ========  ===============  ================  ==============
level  net       drop             budget            worst place
=====  ========  ===============  ================  ==============
top    VDD       10.3 mV, 1.48%   2.2% (15.4 mV)    an SRAM clock buffer at (49.1, 127.7) um
top    VSS       9.5 mV, 1.35%    2.2% (15.4 mV)    a mask-ring SRAM at (9.4, 106.8) um
tile   VDD       1.9 mV, 0.27%    0.8% (5.6 mV)     a clock buffer at (48.0, 32.1) um in the tile
tile   VSS       1.9 mV, 0.28%    0.8% (5.6 mV)     a clock buffer at (30.6, 34.6) um in the tile
=====  ========  ===============  ================  ==============

As for 1.0, the specification's shares leave nothing of the 3% for the chip's
grid; the drops reached leave 3.0% - 0.27% - 1.48% = 1.25% on VDD and
3.0% - 0.28% - 1.35% = 1.37% on VSS.

Scan
~~~~

The chain structure is 1.0's. A tile's chains hold 2,113, 2,113, 2,113 and
2,110 flops. The top's chains:

=====  ==========  ============  ==========  =====  ======================
chain  clock       in the tiles  in the top  total  ``scan_out``
=====  ==========  ============  ==========  =====  ======================
0      ``clk``     4 x 2,113     352         8,804  not inverted
1      ``clk``     4 x 2,113     353         8,805  inverted
2      ``clk``     4 x 2,113     351         8,803  inverted
3      ``clk``     4 x 2,110     352         8,792  not inverted
4      ``clk``     4 x 2,113     352         8,804  not inverted
5      ``clk``     4 x 2,113     353         8,805  inverted
6      ``clk``     4 x 2,113     351         8,803  inverted
7      ``clk``     4 x 2,110     355         8,795  inverted
8      ``pclk``                  194         194    not inverted
=====  ==========  ============  ==========  =====  ======================

The longest chain takes 8,805 shift cycles, 88.1 us at 100 MHz. U1's scan
shift simulation shifted a pattern through every chain of both levels in
order.

The six-lane tile
~~~~~~~~~~~~~~~~~

==================  =============================================================
die                 85.266 x 126.9 um (10,820.3 um2)
core                83.106 x 124.74 um (1.501:1), 57.6% used, margin 1.08 um
signal pins         126, all on M5 on the south edge, as in 1.0
supplies            VDD (23 straps) and VSS (24 straps) on M6, east-west,
                    0.288 um wide, 5.4 um apart within a net, from x 1.08 to
                    84.19 um
blocked layers      M1 to M6 over the whole tile
==================  =============================================================

The pin groups, west to east: window 3.18 to 26.22 um, taps, clock and reset
29.10 to 65.39 um, results 68.27 to 74.60 um, scan 77.48 to 82.09 um. The
insertion delay to its 8,449 registers is 176.2 / 183.0 / 191.1 ps (min,
mean, max) at SS and 110.6 / 116.3 / 122.1 ps at FF. The tile's sign-off in
U1 has +26.6 ps of setup at SS, on the tap's path from a lane copy into a
multiplier, +7.2 ps of hold at FF, and 10.24 mW on the workload at TT.

The sign-off command's DRC deck ran on its own sample of windows in U1, 36 of
the tile's 117 and 292 of the top's 1,458, and the kit has no LVS deck, as for
1.0.

The full-scale flag, release 1.2
--------------------------------

Release 1.2 is release 1.1 with a seventh flag in ERROR (address ``0x00C``),
FULL_SCALE in bit 6, and is built by ``make VARIANT=l6eco``. The intensity
accumulator clamps at 2^32 - 1, so a pixel whose sum would pass that leaves
the engine as ``0xFFFFFFFF`` and is wrong as a reference. The flag tells your
software that such a word has left the engine.

When bit 6 sets
~~~~~~~~~~~~~~~

The flag is set when the output stream transfers a beat (``m_axis_tvalid``
and ``m_axis_tready`` high) with ``0xFFFFFFFF`` in any of its four intensity
words. Every clamped intensity sets it, and so does the rare intensity whose
sum is exactly 2^32 - 1, which the output word cannot tell from a clamped
one. An intensity that has not yet left the engine has not set it. The flag
says that at least one such word was taken since bit 6 was last cleared, but
not which one or in which image, so search the received words for
``0xFFFFFFFF`` to find the pixels.

Clearing and reading it
~~~~~~~~~~~~~~~~~~~~~~~

Clear the flag by writing 1 to bit 6 (``0x40``). Writing 0 to a bit leaves
its flag, so this write keeps bits 0 to 5. As for the other flags, the write
has wait states until the core has applied the clear. To judge one image,
clear bit 6 before its first beat can be taken and read ERROR once its last
beat has been taken and four ``pclk`` cycles have passed, the time that a
change in the core needs to reach the registers (the interface description,
section APB registers). Beats of another image taken between the clear and
the read count as well.

A full-scale beat taken in the core cycle that applies the clear wins over
the clear, so bit 6 is still 1 when the write ends, and a full-scale beat
taken later sets it again. The end of the write therefore does not mean that
bit 6 is 0. Read ERROR again after the write to know its state.

A core reset (``rst_n``) clears FULL_SCALE with the other flags. An APB reset
(``presetn``) keeps it, but abandons a clear that is in progress, so repeat
the write after the APB reset.

Releases
~~~~~~~~

=======  ==========================  ==============  ==========================
release  build                       ID              bit 6 of ERROR
=======  ==========================  ==============  ==========================
1.0      ``make``                    ``0x41494704``  reads 0, writes ignored
1.1      ``make VARIANT=l6``         ``0x41494706``  reads 0, writes ignored
1.2      ``make VARIANT=l6eco``      ``0x41494706``  FULL_SCALE
=======  ==========================  ==============  ==========================

Releases 1.1 and 1.2 read the same ID, so software cannot tell them apart from
the registers. On 1.1 bit 6 stays 0 even when intensities clamp, so software
that relies on the flag must know that the engine is release 1.2. In release
1.2 the registers read ``apb_pwdata`` up to bit 6, where 1.0 and 1.1 read
only bits 0 to 5 (see APB under Pins).

How release 1.2 was made
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is a functional ECO on release 1.1's routed top, not a new place
and route. Its tiles are 1.1's, with the same layout, views and sign-off run
(``lane_tile_l6``). The ECO starts from 1.1's routed top with the core reset
ECO, as ``make VARIANT=l6`` builds it from the committed files and
``make layouts-1.1`` compares it with ``runs/release_1.1_layouts.txt``, and
ends in a new routed top in ``build/l6eco/``. It was first made in run E1 and
released in run E4, on 1.1's top before the core reset ECO; the figures
below come from the release runs U1 and U2.

The released RTL stays as it is. ``make VARIANT=l6eco`` copies ``rtl/`` and
``tb/`` and applies the patches in ``eco/`` to the copies. The RTL patch
builds the flag only where the configuration package sets FULL_SCALE, and the
variant's package, ``rtl/l6eco/engine_config.sv``, sets it with LANES = 6.
With FULL_SCALE at 0 the patched top synthesizes to the netlists of releases
1.0 and 1.1, byte for byte (``make eco-neutral``, run S1). The patched top is synthesized again, and the
sign-off command proves the ECO'd layout equal to that netlist and to the
patched RTL (its ``equiv`` and ``rtl`` checks).

The ECO netlist, ``eco/full_scale_eco.v``, was written by hand, gate by gate,
and is generated from ``eco/full_scale_eco.py``. A cone copied from the
resynthesized top would also have duplicated the read data's bit 6 and the
clear launch, and left their old gates to be removed, which the frozen
placement does not allow. The hand-written edits work on the registers and
ports of the routed top instead, on their inverted outputs, since every
flip-flop there is a scan flop with only QN. They add 69 cells:

==========================  =====  =============================================
part                        cells  placed
==========================  =====  =============================================
full-word detection         43     beside the output register, east edge
FULL_SCALE register         5      beside ``m_axis_tvalid``'s register
clear of bit 6              2      beside the clear acknowledge, west end
ERROR address and launch    8      beside the APB registers, with an input
                                   buffer at ``apb_pwdata[6]``'s pin
clear mask bit 6            5      beside ``clear_mask[5]``
synchroniser of the flag    3      beside ``clear_mask[5]``
read data bit 6             3      in front of ``apb_prdata[6]``'s register
==========================  =====  =============================================

The four new registers are scan flops, stitched into the chains of their
clocks: the flag into the first ``clk`` chain ahead of ``m_axis_tvalid``'s
register (8,804 flops become 8,805), and the mask bit and the synchroniser's
two stages into the ``pclk`` chain ahead of ``clear_mask[5]`` (194 become
197). Each joins the leaf clock net of its neighbour, so the clock trees keep
their cells, places and other sinks.

The ECO stage, ``flow/eco.tcl`` (``make VARIANT=l6eco eco``), takes the fill
out, places each new cell in free sites next to a named neighbour with every
start cell locked (at most 1.8 um from it), and reroutes the touched nets by
incremental global routing and detailed routing. It then repairs slew, setup
and hold with every start cell and every untouched net marked do-not-touch.
That added 12 buffers: five on the clear of bit 6 and five on the flag's way
to its synchroniser, both of which cross the die (about 470 um), and two for
hold between ``m_axis_tready`` and the flag. It routes again, fills, and
writes the DEF, a list of the added cells and the rerouted nets, and its
timing. ``runs/pictures/l6eco/aerial_engine_eco.png`` shows the added cells
and their wires alone on 1.1's top with the core reset ECO, with close-ups
of the output and register areas.

The sign-off command's ``frozen`` check holds pins, pin order, outline,
placement and clock tree to 1.1's routed top. The four new registers are
listed as new clock sinks under ``except``, and nothing else is.

==========================  ============  ============
figure                      1.1 (U1)      1.2 (U2)
==========================  ============  ============
cells added                 \-            81
cells moved or removed      \-            0
cells resized               \-            0
nets rerouted               \-            250
setup at SS                 +48.3 ps      +48.2 ps
hold at FF                  +11.3 ps      +11.3 ps
flat setup at SS            +15.3 ps      +15.3 ps
flat hold at FF             +7.5 ps       +7.5 ps
drop, VDD                   1.48%         1.48%
drop, VSS                   1.35%         1.35%
top's own cells, routed     15,585        15,666
power at TT                 154.4 mW      154.4 mW
==========================  ============  ============

The new crossings meet their bound of 888.8 ps with +176 ps (clear mask bit 6
to the flag) and +238 ps (the flag to its synchroniser) at SS. The hand-off
check's path out through ``m_axis_tvalid`` reads 21 ps less setup slack than
in 1.1, since the flag's logic reads that register's output.

The speed grade, release 1.3
----------------------------

Release 1.3 is release 1.2 at a core clock of 1.25 GHz (800 ps). The
function, the registers, the ID, the packet formats and the throughput of
256 cycles per source point are 1.2's, and everything under the earlier
sections holds but for the figures below. It is placed and routed afresh from
1.2's sources by ``make VARIANT=1g25``. Its release commit is named in the
README; it passed sign-off at both levels with the release bars in run U3,
on run G4's layout with the core reset ECO, and every figure in this section
is U3's unless another run is named.

What changes for you
~~~~~~~~~~~~~~~~~~~~

* Drive ``clk`` at 800 ps. ``pclk`` stays at 100 MHz, and both clocks stay
  at 100 MHz in scan shift.
* The stream ports keep their budgets of 1.0: inputs arrive at most 400 ps
  and outputs are taken at least 445 ps before the capturing edge, counted
  from the mean arrival of the engine's clock at its registers (see What the
  port budgets count from). At 800 ps that leaves the engine 400 ps inside
  for an input and 355 ps for an output, where 1.2 had 488.8 and 443.8 ps.
* The outline is larger, so pin and strap positions move. The pins keep 1.2's
  edges, layers and order. Take the LEF from the speed grade's hand-off.
* The timing views (Liberty at SS, TT and FF) are written at 800 ps, and the
  power and drop are higher.
* The crossings between ``clk`` and ``pclk`` and the reset inputs are bounded
  to 800 ps.

Views
~~~~~

``make VARIANT=1g25 handoff`` writes the same files as for 1.0 into
``build/1g25/handoff/``, with a manifest, and ``make VARIANT=1g25
handoff-check`` reads them back at 800 ps. In U3 the check's path into the
engine through ``s_axis_tvalid`` had +443.6 ps of setup and +238.2 ps of hold,
and its path out through ``m_axis_tvalid`` +635.2 ps and +143.5 ps, with
ideal clocks. The tile's views are the speed grade's tile's.

Outline
~~~~~~~

==================  ========================================================
die                 540.54 x 270.27 um (2:1)
die area            146,092 um2 (1.6% more than 1.1's and 1.2's 143,766)
core                1.08 um inside the die on each side
placed cells        15,663 in the top
==================  ========================================================

The tiles stand in the same two rows of four, 7.96 to 8.00 um apart, with
the 12 um spine between the rows (129.06 to 141.06 um) and the SRAMs at the
west end. The spine is 1.08 um higher than in 1.2, since each tile is that
much taller.

Pins
~~~~

Every pin keeps the edge, layer and order that it has in 1.2. The west and
east pins move up with the spine by 1.152 um, a whole number of both the M4
and the M6 track pitch, and the east pins move out with the die by 4.32 um.
The north pins keep their x, since the SRAMs below them keep their places.
Positions in um from the die's south-west corner, as G4's DEF places them:

========================  =====  =====  =================  ==================
port                      width  edge   layer              position (um)
========================  =====  =====  =================  ==================
``s_axis_tdata[127:0]``   128    west   M4 (73), M6 (55)   y 130.14 to 140.12
``s_axis_tvalid``         1      west   M6                 y 139.73
``s_axis_tlast``          1      west   M6                 y 139.60
``s_axis_tready``         1      west   M4                 y 139.64
``m_axis_tdata[127:0]``   128    east   M4 (74), M6 (54)   y 130.14 to 140.12
``m_axis_tvalid``         1      east   M4                 y 137.24
``m_axis_tlast``          1      east   M4                 y 137.53
``m_axis_tready``         1      east   M6                 y 137.30
``clk``                   1      west   M4                 y 138.88
``rst_n``                 1      west   M4                 y 135.71
``apb_psel``              1      north  M5                 x 53.82
``apb_penable``           1      north  M5                 x 3.61
``apb_pwrite``            1      north  M5                 x 54.20
``apb_paddr[11:0]``       12     north  M5 (9), M7 (3)     x 54.49 to 55.76
``apb_pwdata[31:0]``      32     north  M5 (19), M7 (13)   x 2.17 to 51.71
``apb_prdata[31:0]``      32     north  M5 (17), M7 (15)   x 54.74 to 62.17
``apb_pready``            1      north  M7                 x 53.97
``apb_pslverr``           1      north  M7                 x 55.63
``pclk``                  1      north  M5                 x 57.66
``presetn``               1      north  M5                 x 51.13
``scan_en``               1      north  M7                 x 103.50
``scan_in[7:0]``          8      north  M5 (5), M7 (3)     x 103.07 to 103.45
``scan_in[8]``            1      north  M7                 x 2.13
``scan_out[7:0]``         8      north  M5 (5), M7 (3)     x 103.55 to 103.93
``scan_out[8]``           1      north  M7                 x 99.54
========================  =====  =====  =================  ==================

Clocks and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals from the clock pin on U3's extracted layout, each midway between its
early and late value with the derates applied, in ps:

========================  =====  =====  =====  =====  =====  =====  =====
sinks                     count  SS     SS     SS     FF     FF     FF
                                 min    mean   max    min    mean   max
========================  =====  =====  =====  =====  =====  =====  =====
top registers on ``clk``  2,828  327.8  338.5  363.0  220.8  226.1  243.5
tile registers            8      358.2  360.4  363.2  237.2  239.5  242.3
SRAM clock pins           8      346.0  354.5  363.0  229.2  236.3  243.5
registers on ``pclk``     197    74.9   77.7   80.0   47.7   49.4   50.5
========================  =====  =====  =====  =====  =====  =====  =====

The tile registers add the tile's own mean insertion delay (185.0 ps at SS,
117.2 ps at FF) to the arrival at each tile's ``clk`` pin, and arrive 21.9 ps
(SS) and 13.4 ps (FF) after the mean of the top's registers. In clock tree
synthesis, give the ``clk`` pin an insertion delay of 339 ps at SS (226 ps
at FF) and the ``pclk`` pin one of 78 ps (49 ps). U3's sign-off, with its own
extraction, measured the means at 351.7 ps (SS), 277.3 ps (TT) and 238.1 ps
(FF) for ``clk`` and 76.6, 57.9 and 49.0 ps for ``pclk``, with every register
on a port path within 11.9 ps of its mean.

Worst slacks
~~~~~~~~~~~~

U3's sign-off gives these worst slacks in mode ``func``, in ps:

======  =======  ================================  =====  ====================================
corner  setup    worst setup path                  hold   worst hold path
======  =======  ================================  =====  ====================================
SS      +26.9    ``m_axis_tready`` to the          +40.3  between two window-feeder registers
                 FULL_SCALE flag                          on the scan path
TT      +109.5   the same                          +24.7  ``scan_in[8]`` to the scan input of
                                                          an APB read-data register
FF      +153.7   the same                          +11.4  between two mask-ring read registers
                                                          on the scan path
======  =======  ================================  =====  ====================================

The worst setup path enters at the east edge and ends in the flag at the west
end of the spine, so it uses most of the 400 ps that the input budget leaves
inside the engine. If your comparator drives ``m_axis_tready`` later than
400 ps after the clock, this path fails first.

Power and drop
~~~~~~~~~~~~~~

The supply structure is 1.0's, with 50 M9 straps of each net over the wider
die. The drop analysis fed each net at 500 points, ten on each of its 50 M9
straps, every 25 um from y 22.9 um to y 247.9 um, and added 6.7 mW to each
256x128 SRAM and 4.5 mW to each 256x64 SRAM. Power at TT on the testbench's
workload at 800 ps (15,633 ns):

=============================  ===========
part                           power (mW)
=============================  ===========
eight tiles, 11.50 mW each     91.98
eight SRAMs                    73.07
the top's own cells            7.87
engine                         172.91
=============================  ===========

The top's own cells leak 1.06 mW and a tile 0.064 mW at TT. The engine takes
172.9 mW where 1.2 took 154.4 mW, nearly all of it from the shorter period:
a tile's energy for the workload rose 1.6%.

=====  ========  ===============  ================  ==============
level  net       drop             budget            worst place
=====  ========  ===============  ================  ==============
top    VDD       12.2 mV, 1.75%   2.2% (15.4 mV)    an SRAM clock buffer at (49.1, 128.8) um
top    VSS       10.5 mV, 1.50%   2.2% (15.4 mV)    the same buffer at (49.1, 129.1) um
tile   VDD       2.2 mV, 0.32%    0.8% (5.6 mV)     a clock buffer at (20.8, 33.8) um in the tile
tile   VSS       2.5 mV, 0.36%    0.8% (5.6 mV)     the clock root buffer at (29.9, 56.2) um in the tile
=====  ========  ===============  ================  ==============

The drops reached leave 3.0% - 0.32% - 1.75% = 0.93% on VDD and
3.0% - 0.36% - 1.50% = 1.14% on VSS for the chip's grid.

The speed-grade tile
~~~~~~~~~~~~~~~~~~~~

==================  =============================================================
die                 86.076 x 127.980 um (11,016 um2, 1.8% more than 1.1's)
core                83.916 x 125.820 um, 57.5% used, margin 1.08 um
signal pins         126 on M5 on the south edge, in 1.1's order
==================  =============================================================

The insertion delay to its 8,449 registers is 177.9 / 185.0 / 193.2 ps (min,
mean, max) at SS and 111.1 / 117.2 / 124.9 ps at FF. The tile's sign-off in
G4 has +19.0 ps of setup at SS, in the magnitude unit, +5.9 ps of hold at FF,
on a scan path, and 11.50 mW on the workload at TT (U3 repeats them). The scan chains hold
2,113, 2,113, 2,113 and 2,110 flops, and the top's as in 1.2, 8,792 to 8,805
and 197, chain 7 with the core reset register holding 8,795.

Spare cells and the revision register, release 1.4
---------------------------------------------------

Release 1.4 is release 1.3 with spare cells and a revision register in its
base layers, so that a later fix or revision change needs new masks for the
metal and via layers only. The function, the packet formats, the budgets and
the core clock of 800 ps are 1.3's, and everything under the section for 1.3
holds but for what follows. It is placed and routed afresh by
``make VARIANT=1g25sp``. Its release commit is named in the README; the
figures in this section are those of the release run U4, on run H1's layout
(``runs/spare_cells_h1.rst``) with the core reset ECO, which uses new cells,
not spares.

ID and REVISION for software
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ID's ``[7:4]`` now holds the register map's version, and LANES stays in
``[3:0]``. Release 1.4 reads ID as ``32'h41494716``, version 1 and six lanes.
Releases 1.0 to 1.3 read 0 in those bits, since LANES is at most 6 there.

REVISION at ``0x018`` is read-only: ``[7:0]`` the metal revision,
``[15:8]`` the base revision, and 0 above. Release 1.4 reads
``32'h00000100``, base revision 1 and metal revision 0. A write to it gives
``apb_pslverr`` and changes nothing. Releases 1.0 to 1.3 answer ``0x018``
with ``apb_pslverr``, so your driver should read REVISION only when ID's map
version is 1 or more. ID and REVISION are constants, with no reset, and read
the same during and after either reset. The interface description gives the
full register map.

Outline and LEF
~~~~~~~~~~~~~~~

The top's die is 1.3's, 540.54 x 270.27 um, with the tiles, SRAMs and spine
in the same places. Every pin keeps 1.3's edge, layer, order and position,
which sign-off's ``frozen`` check holds against 1.3's routed top, so the
LEF's pins equal 1.3's. The tile is 85.968 x 127.980 um, 0.108 um narrower
than 1.3's, with its 126 pins on M5 in the same order. Take the LEF and the
GDS from ``make VARIANT=1g25sp handoff``, which writes the views of 1.4 into
``build/1g25sp/handoff/`` with a manifest.

The hand-off also holds ``spare_cells.txt``, the list of every spare cell
and revision tie at both levels with its master, place and orientation, and
for each tie the bit that it drives. Whoever makes the next metal change
starts from it. The tile holds 12 groups of 17 cells, the top 24, one of them
on ``pclk`` beside the APB registers. Every cell of the tile lies within
21.0 um of a group, and every cell of the top within 41.3 um.

Timing views
~~~~~~~~~~~~

The Liberty views at SS, TT and FF are written at 800 ps as for 1.3. In
U4's hand-off check the path into the engine through ``s_axis_tvalid`` had
+465.1 ps of setup and +242.7 ps of hold, and the path out through
``m_axis_tvalid`` +645.5 ps and +134.1 ps, with ideal clocks.

U4's sign-off gives these worst slacks in mode ``func``, in ps:

======  =======  ======================================  =====  ==================================
corner  setup    worst setup path                        hold   worst hold path
======  =======  ======================================  =====  ==================================
SS      +35.7    ``s_axis_tdata[14]`` into the input     +42.0  an input skid buffer scan path
                 skid buffer
TT      +131.1   ``m_axis_tready`` into the output FIFO  +23.7  a window-feeder scan path
FF      +178.7   the same                                +10.2  the same
======  =======  ======================================  =====  ==================================

The path from ``m_axis_tready`` into the FULL_SCALE flag, 1.3's worst, now
has +83.5 ps at SS on the tile's views (run A3), since the flag stands beside the
output. In flat timing the worst path is still +6.2 ps, now from
``m_axis_tready`` into the output FIFO's data, so a comparator that drives
``m_axis_tready`` later than the 400 ps budget fails there first.

Clocks
~~~~~~

Arrivals from the clock pins on U4's extracted layout, in ps (min, mean,
max): the top's ``clk`` registers 334.7 / 348.9 / 366.6 at SS and 227.1 /
234.2 / 248.1 at FF; the tiles' registers, with the tile's own 189.1 ps (SS)
and 119.1 ps (FF), 17.2 ps and 9.2 ps after the mean of the top's registers;
the ``pclk`` registers 237.8 / 247.2 / 248.1 at SS and 160.8 / 163.7 / 165.3
at FF. The ``pclk`` tree is 170 ps longer than in 1.3, because the first
stage of the flag's ``pclk`` synchroniser stands beside the flag in the east
strip. In clock tree synthesis, give the ``clk`` pin an insertion delay of
349 ps at SS (234 ps at FF) and the ``pclk`` pin one of 247 ps (164 ps).

Power and drop
~~~~~~~~~~~~~~

Power at TT on the testbench's workload at 800 ps is 11.47 mW a tile and
173.1 mW for the engine, the top's own cells leaking 1.06 mW and a tile
0.064 mW, as in 1.3. The spare cells switch only with their clocks. The drop
is 0.37% (VDD) and 0.29% (VSS) in the tile and 1.73% and 1.33% at the top,
with 1.3's feed points and SRAM power, which leaves 3.0% - 0.37% - 1.73% =
0.90% on VDD and 3.0% - 0.29% - 1.33% = 1.38% on VSS for the chip's grid.

The output-held status, release 1.5
-----------------------------------

Release 1.5 is metal revision 1 of release 1.4. It adds one status bit,
OUTPUT_HELD in STATUS ``[3]``, wired from 1.4's spare cells in the top's metal
and via layers alone. The tile is 1.4's, unchanged, and so are the function,
the packet formats, the budgets and the clocks, so everything under the
section for 1.4 holds but for what follows. It is built by
``make VARIANT=1g25m1`` into ``build/1g25m1/``, starting from 1.4's routed
top. The figures in this section are those of the release run U5, whose
start is 1.4's top with the core reset ECO, unless another run is named.

STATUS [3] and REVISION for software
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OUTPUT_HELD is a sample of ``m_axis_tvalid & ~m_axis_tready`` taken in one
``clk`` cycle, so it reads 1 when the engine offered a beat that your
comparator did not take in that cycle. A change reaches STATUS within four
``pclk`` cycles, as for the other status bits. Because the level can change
in every core cycle, read STATUS a few times when the throughput drops. If
bit 3 is 1 in most reads, the comparator is holding the output stream. If it
is 0 in most reads, the output is not held and the engine is delivering
slowly.

REVISION reads ``32'h00000101``, base revision 1 and metal revision 1. ID is
unchanged at ``32'h41494716``, map version 1, since the map version changes
only with the base layers. Releases 1.0 to 1.4 read bit 3 as 0, so a 0 there
does not show that the output flows. To know that the bit is present, read
ID, read REVISION if the map version is 1 or more, and on base revision 1
take STATUS ``[3]`` as valid when the metal revision is 1 or more.

The four flip-flops behind the bit have no reset. A core reset clears it,
because ``m_axis_tvalid`` falls, and an APB reset alone leaves it running, so
the first access after an APB reset reads its true value. The interface
description, section Outcomes where requests meet, gives the cycles. After
power-up or a scan test the bit may read 1 until both clocks have run a few
cycles with the output stream idle.

Masks
~~~~~

Against release 1.4's GDS, the change touches these mask layers and no other:

===========  ====================================================
layers       release 1.5
===========  ====================================================
M1 to M7     remade
V1 to V6     remade
all others   release 1.4's, the base layers among them
===========  ====================================================

Thirteen masks are remade. No cell was added, removed, moved or resized, and
31 nets were rerouted, the crossing mostly on M4 and M5. The tile's GDS is
1.4's.

Timing views
~~~~~~~~~~~~

``make VARIANT=1g25m1 handoff`` writes the top's views again into
``build/1g25m1/handoff/``, with a manifest, since the rerouted nets change
its netlist, parasitics and timing. The tile's views are 1.4's. In U5's
hand-off check the path into the engine through ``s_axis_tvalid`` had
465.1 ps of setup and 242.7 ps of hold, and the path out through
``m_axis_tvalid`` 618.4 ps and 160.6 ps, with ideal clocks.

``m_axis_tready`` now also feeds OUTPUT_HELD's first register through its
input buffer, and its port net still drives that buffer alone. The sample's NOR2
also loads the inverted output of ``m_axis_tvalid``'s register. The flat worst path,
+6.2 ps from ``m_axis_tready`` in 1.4, is +1.9 ps in U5 on the same path.
The crossing from the spine register to the ``pclk`` synchroniser has
306.5 ps of slack at SS against its 800 ps bound in O2's sign-off.

Spare cells after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off holds ``spare_cells.txt`` as for 1.4, with a ``used`` column. It
reads ``yes`` for the 17 cells of the top that the change took and ``no`` for
every other spare, which every tile spare is. The revision ties show bit 0 on
its high tie. Start the next metal change from this list:

=========  ===========================================================
group      cells used
=========  ===========================================================
20         NOR2, both buffers, all four inverters and flip-flop 0
19, 17     buffer 0
15         flip-flop 0
13, 4, 11  buffer 0
APB        AO22 and both flip-flops
=========  ===========================================================

The APB group, the only spare group on ``pclk``, has no flip-flop left. Group
20 keeps its second NOR2, both NAND2s, the AOI22, OAI22, XOR2 and AO22, and
flip-flop 1.

Scan
~~~~

The chains hold the same flops in the same order as in 1.4, but four spare
flip-flops on them now carry function. In 1.4 they captured 0 from their
group's tie, and in 1.5 they capture the output-held sample and its copies, so
patterns made for 1.4 expect the wrong values there. Regenerate your scan
patterns from 1.5's netlist.

The low-power build, release 1.6
--------------------------------

Release 1.6 is release 1.2's function with less power, placed and routed
afresh, and a drop-in for release 1.2: you replace 1.2's views with 1.6's
and change nothing else. The registers, ID and REVISION are 1.2's, so
software sees release 1.2 and needs no change. Every figure here comes from
the release run U6 (``make signoff VARIANT=l6lp`` with the release bars)
unless another run is named.

Outline, pins and clock arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's die is 1.2's, 536.22 x 268.11 um, and every one of its 366 signal
pins has 1.2's layer, box and place (sign-off's ``frozen`` check and the
drop-in targets). The tile's die is 1.2's, 85.266 x 126.900 um, with its 126
pins in 1.2's places, so the tiles, SRAMs and spine sit where they did. The
top's supply straps and their feed points are 1.2's.

The port budgets count from the mean arrival at the top's own registers, and
1.6 holds those means within 5 ps of 1.2's, so you keep 1.2's insertion
delays in clock tree synthesis: 354 ps at SS and 237 ps at FF for ``clk``,
88 ps and 56 ps for ``pclk``. Arrivals on the extracted layout, in ps:

========================  =======  =======  =======  =======
sinks                     SS 1.2   SS 1.6   FF 1.2   FF 1.6
========================  =======  =======  =======  =======
top registers on ``clk``  354.5    355.8    237.5    238.8
tile registers            363.2    368.9    242.0    243.3
SRAM clock pins           365.7    368.9    243.0    249.0
registers on ``pclk``     88.1     85.1     56.4     54.4
========================  =======  =======  =======  =======

The tile's own insertion delay is 194.8 ps at SS and 122.6 ps at FF (1.2:
183.0 and 116.3), since its gated registers now sit behind a clock gate. The
SRAMs stay on the free-running clock.

Timing views
~~~~~~~~~~~~

The Liberty views at SS, TT and FF are written at 888.8 ps as for 1.2, each
in a session of its own, from ``make VARIANT=l6lp handoff``, and the hand-off
check times a path into and out of the engine through them (setup +505.4 ps
and +669.6 ps, hold +250.7 ps and +195.0 ps). U6's sign-off gives these worst
slacks in mode ``func``, in ps:

======  =======  ============================================  =====  ======================================
corner  setup    worst setup path                              hold   worst hold path
======  =======  ============================================  =====  ======================================
SS      +57.1    ``s_axis_tdata[31]`` into the input skid      +37.2  the job queue's count
                 register
TT      +175.5   ``m_axis_tready`` into the FULL_SCALE flag    +18.6  ``s_axis_tdata[117]`` into the input
                                                                      skid register
FF      +222.6   the same                                      +4.0   the same
======  =======  ============================================  =====  ======================================

The hold margin at FF is 4.0 ps where 1.2 had 11.3 ps, on a stream input
into its skid register. If your rasterizer's data can change less than 4 ps
after the engine's clock edge at the fast corner, this path fails first. The
tile's own sign-off gives +21.2 ps of setup at SS, in the magnitude unit, and
+5.3 ps of hold at FF, into a window row.

Power and drop
~~~~~~~~~~~~~~

Power at TT on the testbench's workload at 888.8 ps, each level measured as
in 1.2 (the tile on 1.2's tile bench, the top on 1.2's full-scale bench).
Release 1.2's column is run B1's breakdown of its top before the core reset
ECO, which U2 measures at 154.45 mW with it:

=============================  ===========  ===========
part                           1.2 (mW)     1.6 (mW)
=============================  ===========  ===========
eight tiles                    81.95        60.78
eight SRAMs                    64.54        64.53
the top's own cells            7.95         8.08
engine                         154.44       133.40
=============================  ===========  ===========

A tile draws 7.60 mW where 1.2's drew 10.24 mW. Its clock tree falls from
1.98 to 1.26 mW and its registers' internal power from 4.63 to 2.72 mW, most
of it in the magnitude unit, whose 790 registers now take a clock edge in
2.6% of cycles. The top's own cells leak 1.05 mW and a tile 0.058 mW.

Over the streaming part of the workload alone, from the first tap to the
last row's TLAST, a tile draws 8.58 mW (1.2: 11.35 mW) and the engine
140.92 mW (162.97 mW); on the impulse run 2.72 mW and 93.15 mW, on the
saturation run 4.19 mW and 105.18 mW. The SRAMs' figure is the models'
charge on every clock edge and the limits' stated 40 mW, an estimate that
does not follow their accesses.

=====  ========  ===============  ================  ==================================
level  net       drop             budget            worst place
=====  ========  ===============  ================  ==================================
top    VDD       14.5 mV, 2.07%   2.2% (15.4 mV)    a ``clk`` tree buffer at (49.4, 148.8) um
top    VSS       13.5 mV, 1.93%   2.2% (15.4 mV)    the same buffer at (49.4, 148.5) um
tile   VDD       2.0 mV, 0.28%    0.8% (5.6 mV)     a clock gate's tree buffer at (26.4, 30.5) um
tile   VSS       2.2 mV, 0.32%    0.8% (5.6 mV)     the same buffer at (26.4, 30.8) um
=====  ========  ===============  ================  ==================================

The top's drop rose from 1.48% to 2.07% on VDD although its power fell: the
worst place is a ``clk`` tree buffer beside the kernel SRAMs, where 1.6's
tree, built afresh, puts more current than 1.2's did. The drops reached leave
3.0% - 0.28% - 2.07% = 0.65% on VDD and 3.0% - 0.32% - 1.93% = 0.75% on VSS
for the chip's grid, where 1.2 left 1.25% and 1.37%.

Scan
~~~~

The tile's 19 new clock gates take ``scan_en`` as their test enable, so every
register behind them shifts. The tile's chains hold 2,113, 2,113, 2,113 and
2,110 flops, and the top's 8,792 to 8,805 and 197 as in 1.2. Both levels'
netlists and chains are new, so scan patterns must be made again for 1.6.

Release 1.7
-----------

Release 1.7 is release 1.6 for a chip whose memory set offers this depth only
as 256x256 single-port macros: the engine holds three ``fakeram7_256x256``
(two for the kernel store, one for the mask ring) in place of release 1.6's
eight SRAMs. The registers, ID and REVISION are release 1.2's, so software
sees release 1.2. Figures come from the release run U7 (``make signoff
VARIANT=l6wm`` with the release bars on a fresh clone of commit d44ee17).
Release 1.7 is commit d44ee17.

Memories
~~~~~~~~

The three macros sit at the west end, the two kernel macros north of the
spine and the mask macro south of it, each with its pins facing east into a
24.19 um channel, and the tiles, spine and ports keep release 1.6's places.
The limits state 12 mW for each macro for the drop analysis, 36 mW in all
where 1.6's eight stated 40 mW. That figure is an estimate (twice the
256x128's 6 mW), between a straight-line fit on word width (10 mW) and the
256x64's rate per bit (16 mW), so treat it as an assumption when you size
the chip's grid over the engine's west end, and check it against the memory
set's own figure. With it the top's static drop is 1.15% (8.0 mV, run U7)
against 2.07% for release 1.6, and the engine draws 114.0 mW at TT on the
workload against 133.4 mW, 19.2 mW of the fall coming from the macro count
alone, since the kit's Liberty charges each macro the same energy on every
clock edge whatever its size.

Outline, pins and clock arrivals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's die is release 1.2's, 536.22 x 268.11 um, and every one of its 366
signal pins has 1.2's layer, box and place. Arrivals on the extracted layout,
in ps:

========================  =======  =======  =======  =======
sinks                     SS 1.2   SS 1.7   FF 1.2   FF 1.7
========================  =======  =======  =======  =======
top registers on ``clk``  354.5    359.1    237.5    241.6
registers on ``pclk``     88.1     91.4     56.4     56.9
========================  =======  =======  =======  =======

Each mean is within the 5 ps that the chip's balance allows, so you can keep
1.2's insertion delays in your clock tree. The ``clk`` margin is small (+4.6
ps at SS, +4.1 ps at FF): the engine's tile has 13 ps more insertion delay
than 1.2's, and the top's registers follow it, so its clock trunk from the
``clk`` port is routed at triple width to win that back (run C8). Treat the
engine's ``clk`` inputs as seeing their data up to 4.6 ps earlier against
the engine's registers, and its outputs as leaving up to 4.6 ps later, than
with release 1.2.

Port timing
~~~~~~~~~~~

The ports are release 1.2's and their budgets unchanged. What differs from
release 1.6 is when things happen, not what: a job's first pass starts
exactly 808 cycles after its 16th row is written with the stream idle (1.6:
768), and 808 + W cycles with W stream words written during the window load,
at most 1,608 at the full stream rate. The 16th row is written two ``clk``
cycles after its last beat is taken at ``s_axis``. ``s_axis_tready`` (while the ring is
full or a kernel header waits) and status read in mid-run move with it. Every
output beat's data and TLAST, and every register read while the engine is
quiet, equal release 1.6's.

Timing views
~~~~~~~~~~~~

The Liberty views at SS, TT and FF are written at 888.8 ps, each in a
session of its own, by ``make VARIANT=l6wm handoff`` (run U7), and the
hand-off check times a path into and out of the engine through them (setup
+504.7 ps and +680.6 ps, hold +241.1 ps and +181.3 ps). The tile's views are
release 1.6's.
