Run B1: release 1.2's power, by class and by unit
=================================================

Release 1.2's routed levels were rebuilt from the committed files with
``make layouts-1.2`` (run R23), whose DEF and GDS equal
``runs/release_1.2_layouts.txt`` (4 of 4 equal). The sign-off command's power
check then ran alone on each level (``signoff run ... --only power``), the
tile with ``signoff/lane_tile_l6.toml`` and the top with
``signoff/aerial_engine_l6_eco.toml``, which give the activity of the
workload run on the final netlists. ``make VARIANT=l6eco power-breakdown
power-loads power-windows`` splits that power and measures the windows
(``tests/power/``, as commit d57e108 holds them). No change of release 1.6
had been made to these levels; the figures are release 1.2's.

The tile's figure, 10.244 mW, equals E4's. The top's check read a tile run of
the power check alone, so it counted the tiles as nothing (72.488 mW); a full
sign-off counts each tile with its own run's figure, which gives 72.488 + 8 x
10.244 = 154.44 mW, E4's figure. Of the SRAMs' 65.6 mW, 40 mW is the power
that the limits state for the drop analysis and 24.5 mW the Liberty models'
charge on every clock edge.

Tile by class
-------------

======================================  ======  =====
class                                   mW      %
======================================  ======  =====
clock tree buffers                      1.979   19.3
clock gates                             0.027   0.3
registers, internal (with clock pin)    4.632   45.2
registers, output switching             0.515   5.0
combinational logic                     2.584   25.2
repair buffers                          0.400   3.9
hold buffers                            0.054   0.5
leakage                                 0.053   0.5
total (sign-off ``power_mw``)           10.244  100
======================================  ======  =====

Tile by unit
------------

Cells that no register owns are shared among the units that their loads
reach, in proportion. Each lane is about the same, so one line stands for
the six.

==============================================  ============  ===========
unit                                            mW            %
==============================================  ============  ===========
magnitude unit                                  1.634         16.0
  stage 1, absolute values                      0.119         1.2
  stage 2, square terms                         0.566         5.5
  stage 3, square sums                          0.435         4.2
  stage 4, power                                0.117         1.1
  stage 5, weighting                            0.271         2.6
  stage 6, scaled term                          0.097         1.0
window (row storage, read select, shifter)      1.137         11.1
  shifter                                       0.605         5.9
each lane (tap copy, products, field,           1.05 to 1.07  10.3 to 10.5
snapshot)
  snapshot                                      0.09          0.9
result registers (buffer, byte out, counters)   0.407         4.0
tap pipeline (pin registers, stage tracking)    0.357         3.5
intensity accumulators (six lanes)              0.354         3.5
==============================================  ============  ===========

Top by class and unit
---------------------

=======================================  ======
top's own cells and SRAMs                mW
=======================================  ======
SRAMs with their wrappers                67.96
  stated in the limits                   40.00
  Liberty, on every clock edge           24.54
output FIFO                              1.252
stream input (with the job queue)        1.016
feeders (tap 0.334, window 0.305)        0.639
top cells driving the tiles              0.633
result collector                         0.565
APB registers, error flags, syncs        0.354
sequencer                                0.069
=======================================  ======

The top's clock tree buffers take 2.269 mW and its leakage 1.046 mW of these,
shared among the units.

Registers that take a new value
-------------------------------

Share of the workload run's 19,441 cycles (tile bench) in which a group takes
a new value, and in which its clock has an edge:

==========================================  =========  ============  =======
group (each tile)                           bits       loaded %      clock %
==========================================  =========  ============  =======
magnitude stage 1 to 6, each                56 to 280  2.3           100
magnitude lane step                         12         4.3           100
intensity, each lane                        32         0.33          100
result buffer                               192        0.51          100
byte out                                    10         0.52          100
snapshot, each lane                         56         0.33          84.6
field, products, tap copy, each lane        32 to 64   84.1 to 84.3  84.6
shifter                                     168        84.4          100
tap pins                                    61         84.3          100
window pins                                 41         15.8          100
read select                                 33         5.3           100
window row, each of 32                      168        0.06          0.09
==========================================  =========  ============  =======

The top's own groups load in under 6% of cycles, except the sequencer and the
tap feeder (84.0%) and the window feeder (15.9%).

Windows
-------

The streaming part runs from the first tap into a tile (1848.4 ns) to the
last row's TLAST (16621.1 ns). The own flow (gate-level run of the routed
netlist, activity per window, the timing tool's power on the sign-off run's
TT parasitics) gives the tile's whole run 0.11% above the sign-off figure and
the top's cells 0.88% below it. At the top each window adds eight times the
tile bench's figure for the same window, and the 40 mW stated for the SRAMs.

==========  ==========  ===========
window      tile mW     engine mW
==========  ==========  ===========
whole       10.256      154.25
streaming   11.349      162.97
impulse     5.182       112.75
saturation  6.663       124.84
==========  ==========  ===========

What the breakdown points to
----------------------------

- The magnitude unit's 790 registers are clocked in every cycle and load in
  2.3% of them: 1.1 mW of register power and their share of the clock tree.
  Each stage can be gated on the lane step that feeds it.
- The intensity registers (0.33%), the result buffer and byte out (0.5%) and
  the snapshots (0.33% of cycles, on a lane clock open in 84.6%) load almost
  never: 0.24, 0.27 and about 0.5 mW. Their own enables can gate them.
- The clock tree is 1.98 mW, and gating leaves moves part of it behind the
  gates.
- The shifter and the lanes' datapath load in 84% of cycles, so gating them
  saves little while the engine streams. The window rows are gated already.
- The SRAMs stay on the free-running clock: their model charges every edge
  whatever the enable, so a gate would move the figure by some 22 mW that a
  real memory's model could not confirm.
