Sign-off of R1, both levels
===========================

Full runs of the sign-off command on the R1 layouts (commit 7a00698), the tile
first: ``signoff run signoff/lane_tile.toml -j 5 --record``, then
``signoff run signoff/aerial_engine.toml -j 5 --record``.

Tile
----

``SIGNOFF PASS`` with 26 checks passed: setup slack +23.5 ps and hold slack
+6.0 ps over both modes and every corner, 29,220 synthesized cells, 7.67 mW on
the top's workload. The figures are in ``signoff.csv``.

Top
---

Failed, with the items below. The build folder, and with it the full run's
reports, was lost before they were copied here. The layouts were rebuilt from
commit 8244a91 (which adds only the configuration entries of the structure and
crossing fixes to 7a00698) with the same figures at every stage, and the
quoted lines are from ``--only electrical,ir`` and ``--only equiv,rtl,macros``
reruns on them.

.. list-table::
   :header-rows: 1

   * - check
     - failing item
     - cause
   * - structure
     - unread inputs ``apb_penable`` and upper ``apb_pwdata`` bits
     - not listed under ``[[allow]]``
   * - crossings
     - the crossings between ``clk`` and ``pclk`` and both reset pins
     - no ``[[crossing]]`` entries yet
   * - equiv, rtl
     - ``macros: 32 of 1736 macro inputs differ``: ``u_tile7/scan_in[0]`` and 31 more
     - the RTL tied the tiles' scan inputs low, the layout stitched them
   * - electrical
     - ``slew/func/SS: 52 pins over; worst u_tile5/scan_en 0.3248 ns (at most 0.2934)``, the same in shift
     - the scan enable's net was never repaired (below)
   * - ir
     - ``drop/VDD: 2.6474 % (at most 2.2)``, ``drop/VSS: 2.6849 %``
     - M8 and M9 straps too sparse for the SRAM end (below)

Setup slack was +66.0 ps and hold slack +5.6 ps, 72.5 mW with the SRAMs.
The run's output of drc, mutants, gatesim and levels was lost with the build
folder before it was read, so they are taken as not known for R1 and are
judged again on R2.

Diagnosis and fixes
-------------------

- The scan enable: the flow's constraints hold ``scan_en`` at 0 by case
  analysis, so the timer took its net as a constant. ``repair_design`` never
  buffered it, and the flow's own limit counts left it out, so the flow
  reported no slew violation while 52 scan-enable pins, tile pins and the top's
  flops' SE pins, were up to 31 ps over at SS. The repair and the counts now
  run with the enable free (commit f48248c).
- The drop: the worst nodes were at an SRAM clock buffer (VDD, 49.1 by
  118.0 um) and inside the first mask-ring SRAM (VSS, 9.4 by 97.0 um). The
  SRAMs draw about four times the die's mean power density. The currents of
  the analysis showed 1 to 1.8 mA through each M6-to-M7 crossing over the SRAMs
  and most of the metal losses in M7, M8 and M9 there: each M7 strap carried
  two M6 crossings' current for 21.6 um to the next M8 strap. With M8 and M9
  at the M7 straps' pitch of 10.8 um (commit 7de3828) the drop is 1.58% on VDD
  and 1.36% on VSS, with the feed points still every 25 um along each M9 strap
  (414 points a net in place of 207).
- The scan inputs of the tiles: the RTL now wires the tiles' chains as the
  layout runs them, and the flow adds the top's flops after each row's last
  tile (commit 5897797). A first layout of that kept the port's name on the net
  from the last tile, so that the netlist drove ``scan_out[0]`` to
  ``scan_out[7]`` twice (structure, ``drivers``); the net now takes the tile
  pin's name.
- The structure and crossing entries were added to the top's configuration
  (commit 179a94b).

The rerun on these fixes is R2.
