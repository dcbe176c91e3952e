Release 1.4, spare cells and the revision register: run H1
===========================================================

Run H1 is ``make signoff VARIANT=1g25sp`` at commit 08a4188, with ``--record``
and the layouts built at 8 threads. It is the first full sign-off of release
1.4, the 1.25 GHz speed grade with 12 spare groups in each tile, 24 at the
top and a tie pair for each metal revision bit. Both levels passed at the
first full run, and the summary of every step ended "14 passed, 0 failed".
No pending row exists.

::

    SIGNOFF PASS lane_tile_1g25sp: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS aerial_engine_1g25sp: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable at this first run because the new levels had no
rows yet; H1 wrote them to ``runs/signoff.csv``. The top's ``levels`` check
read the tile's run, and ``frozen`` (``pin_order``) found 0 changes at both
levels against release 1.3's routed tile and top.

Before H1
---------

Two faults of the first build were found and fixed before H1, neither in a
sign-off check:

* The tie nets of the spare groups were meant to be don't-touch, but the
  floorplan looked for them by a net name that synthesis does not keep, so
  none was marked. It now takes the net on each group tie's output, and
  reports a finding when the count is not one net a group.
* With the tie nets marked, the scan swap stopped (``ODB-0373`` and
  ``ODB-0372``) on connecting and removing a spare flop's D pin. The swap now
  releases a kept net while the pins move and marks it again after.

The floorplan's group for the tap register first stood at the west end of the
tile rows. The tap feeder's registers were placed at x = 72 to 140 um, so the
group moved onto the spine in line with the third SRAM channel (x = 81.2 um).

Groups, ties and reach
----------------------

``make targets`` (25 met) on H1's layouts::

    PASS  tile spare cells: 204 cells, 17 expected in each of 12 groups, every group complete
    PASS  tile spare reach: 21.0 um at most (limit 30 um) from 38356 cells, ...
    PASS  top spare cells: 408 cells, 17 expected in each of 24 groups, every group complete
    PASS  top spare inputs tied: 720 inputs on the ties of 24 groups, no other pin on a tie net
    PASS  top spare reach: 41.3 um at most (limit 50 um) from 15861 cells, ... worst load_slew3828
          (BUFx2_ASAP7_75t_R) at (69.255, 227.475) to u_spare_apb at (35.357, 251.140)
    PASS  top revision bits on their ties: 8 bits, each on one tie with the other unloaded, metal revision 0x00 from the ties

``make targets-broken`` caught all 10 of its broken layouts, one or more for
each new check. The scan shift simulation passed on every chain: the tile's
hold 2,119, 2,119, 2,119 and 2,116 flops (each 6 more than in 1.3, the two
flops of each of its 12 groups), the top's 8,822 to 8,834 and 199 (the APB
group's two flops on the ``pclk`` chain). The revision mutants (12 caught),
the full-scale mutants (10 caught), the lane gates, the four-state run and
the hand-off with its consumer check passed too.

The pictures ``runs/pictures/1g25sp/lane_tile_spares.png`` and
``runs/pictures/1g25sp/aerial_engine_spares.png`` mark each group with a red
square and the 30 um or 50 um circle around it, over the cells and macros.

Figures against release 1.3
---------------------------

Release 1.3's figures are those of runs G4 and G5; the flat figures are
H1's and G5's ``make flat-timing`` with all 96 loops.

======================================  ==========================  ==========================
figure                                  release 1.3 (G4, G5)        release 1.4 (H1)
======================================  ==========================  ==========================
tile setup, SS                          +19.0, magnitude unit       +20.9, magnitude unit
tile hold, FF                           +5.9, scan path             +5.1, scan path
top setup, SS                           +26.7, ``m_axis_tready``    +35.6, ``s_axis_tdata[14]``
                                        into the flag               into the input skid buffer
top hold, FF                            +11.4, scan path            +10.2, scan path
flat setup, SS                          +6.2, ``m_axis_tready``     +6.2, ``m_axis_tready`` into
                                        into the flag               the output FIFO's data
flat hold, SS / FF                      +16.8 / +5.8                +16.1 / +5.9
worst loop, setup SS / hold FF          +52.9 / +51.7               +43.9 / +51.7
tile cells synth / placed / routed      35,091 / 36,877 / 38,616    34,829 / 36,626 / 38,560
top's own cells synth / routed          10,596 / 15,655             11,046 / 16,269
engine cells routed                     324,583                     324,749
SLVT tile / top / engine                9.9 / 11.6 / 10.0%          9.6 / 12.2 / 9.7%
tile die                                86.076 x 127.980 um         85.968 x 127.980 um
                                        (11,016 um2)                (11,002 um2)
top die                                 540.54 x 270.27 um          the same
tile utilization                        57.5%                       57.6%
power at TT, tile / top                 11.50 / 172.9 mW            11.47 / 173.1 mW
leakage at TT, tile / top's own         0.064 / 1.06 mW             0.064 / 1.06 mW
drop, tile VDD / VSS                    0.32 / 0.36%                0.37 / 0.29%
drop, top VDD / VSS                     1.74 / 1.50%                1.73 / 1.33%
clock arrival at SS, ``clk`` / ``pclk`` 351.7 / 76.6 ps             367.7 / 246.1 ps
top's port registers at SS              within 11.9 ps of the mean  within 8.9 ps of the mean
global routing, tile / top capacity     21.3 / 3.5%, no overflow    21.1 / 3.7%, no overflow
======================================  ==========================  ==========================

The tile synthesized to 262 fewer cells than in 1.3 with its 204 spare cells
counted: synthesis at the same period chose a different netlist around the
new module. The outline is sized from the cell area, so the tile is one site
pair narrower (0.108 um).

The full-scale flag
-------------------

Runs A3 and A4 are ``make speed-grade-analysis`` on H1's layouts
(``ANALYSIS=build/1g25sp_analysis``) and on release 1.3's
(``ANALYSIS=build/1g25_flag``), at commit 3505c95, which times
``m_axis_tready`` into the flag as a class of its own. The floorplan fixes the
flag at (523.6, 141.1) um, in the east strip beside the output, where 1.3's
placer had put it at x = 143 um:

====================================  ===========  ===========
``m_axis_tready`` into the flag, SS   1.3 (A4)     1.4 (A3)
====================================  ===========  ===========
top, on the tile's views              +27.7        +83.5
flat                                  +6.2         +58.0
====================================  ===========  ===========

The path gained 55.8 ps at the top and 51.8 ps flat. The top's worst path is
now an input stream path at +35.6 ps. Flat timing's worst stays at +6.2 ps,
now ``m_axis_tready`` into the output FIFO's data registers
(``u_output_fifo.m_axis_tdata[8]``). Its input delay of 400 ps is counted
from a clock arrival of 392.2 ps, while the FIFO's register is clocked at
323.2 ps, 69 ps earlier, and the data path takes 265 ps through 11 cells.
A4 does not time that path apart, so its slack in 1.3 is known only to be at
least +6.2 ps. The crossing from the clear mask into the flag lost time with
the flag's move (A3 +123.4 ps against A4 +299.6 ps of its 800 ps bound), as expected, since the clear now crosses
the die.

Worst paths and what limits them
--------------------------------

* Tile setup, +20.9 ps: ``magnitude.absolute_im[1]`` into
  ``magnitude.square_terms_im[54]``, 19 cells, 13 LVT and 6 SLVT, wire 1% (A3),
  as in 1.3 limited by its gates.
* Tile hold at FF, +5.1 ps: ``window.shifter[22]`` into a multiplier's scan
  input, a scan path between neighbours with one flop and no buffer, as in 1.3.
* Top setup, +35.6 ps: ``s_axis_tdata[14]`` into the input skid buffer.
* Top hold at FF, +10.2 ps: a window-feeder scan path.
* Flat setup, +6.2 ps: the output handshake into the FIFO's data, above.

Weaknesses found
----------------

* The ``pclk`` tree's insertion delay rose from 76.6 to 246.1 ps at SS. The
  placer put the first stage of the flag's ``pclk`` synchroniser
  (``u_apb_registers.g_state[9].u_sync.stage[0]``) beside the flag at
  x = 480.5 um, so the tree now crosses the die. Every ``pclk`` port register stays
  within 0.9 ps of the mean, and the APB budget is 4 ns, so no check is near
  its limit.
* The tile's hold margin at FF fell from 5.9 to 5.1 ps, on a scan path.
* Flat setup did not gain from the flag's move, for the reason above.
* The spare flops' scan inputs are on the chains, so a metal change that uses
  a spare flop leaves it on its chain, and the scan order then carries the
  new register.
