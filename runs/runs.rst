Runs
====

Each row is a run that decided something. Slack is at SS (0.63 V, 100 C) with
5% on-chip variation and 27 ps of setup uncertainty, clocks ideal before the
clock tree. Figures in picoseconds and square micrometres. A dash means the
stage did not produce the figure. The records beside this table give the
paths, the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - T1
     - ef5096f
     - ``lane_tile`` at LANES 4, 5, 6
     - synthesis
     - estimate
     - \-
     - \-
     - \-
     - \-
     - 4158, 4497, 4931
     - ``trial_synthesis.rst``
   * - P1
     - e709a98
     - ``lane_tile``
     - detailed placement
     - -12.5
     - -31.3
     - \-
     - \-
     - \-
     - 4831 (58%)
     - ``placement_p1.rst``
   * - P1
     - e709a98
     - ``aerial_engine``
     - detailed placement
     - +20.0
     - 0
     - \-
     - \-
     - \-
     - 80488 with macros (70%)
     - ``placement_p1.rst``
   * - P2
     - 0bb08b7
     - ``lane_tile``
     - detailed placement
     - -3.8
     - -3.8
     - \-
     - \-
     - \-
     - 4913 (58%)
     - ``placement_p2.rst``
