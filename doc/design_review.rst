Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by a second reading of the plan.
Each finding below gives the case that failed, its severity, the change made
and the bench run, assertion or flow run that covers it. Bench runs are named
by their plusargs (``test=workload`` and so on); flow runs by their make target
or sign-off check, with the run in the project's run table that showed them.
Changes asked for after a release are listed under Change requests in the same
form, with the reason for the request as the failing case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The shifter loads row 0 while the first tap is in the port register, but the buffer select toggled only at
       the end of that cycle, so every row after the first read mask row ``y`` for the first 16 taps.
     - high
     - The row read in that cycle takes the new buffer, and the first window beat for the next pass reaches the
       tile at least one cycle after the first tap.
     - ``test=workload`` (multi-row jobs checked word for word)
   * - R2
     - A lane gate enabled only by the incoming tap stops the clock as the last tap enters, so taps 4093 to 4095
       never reach the accumulators and the next job deadlocks.
     - high
     - The gate is enabled while a tap enters or is inside the lane, while the snapshot waits, and in reset.
       Valid bits stay on the free clock.
     - ``test=workload`` (each job ends with the output idle); ``make four-state`` (no control output of the top
       or the tiles unknown after reset, RTL and synthesized netlists, runs R1 and R2)
   * - R3
     - Waiting for the end of the active job before taking the next header cost about 400 idle cycles at each job
       boundary, 281 cycles per source point on 16-row jobs.
     - medium
     - Two jobs may be outstanding, and the next job's first window is sent during the last pass.
     - ``test=workload`` (crosses a job boundary; FIGURE cycles_per_source_point)
   * - R4
     - A valid-ready result handshake through pin registers saw ready one or two cycles late and took a beat twice
       or lost one on short stalls.
     - medium
     - A one-cycle ``res_request`` asks for the whole buffer, sent a fixed time later, and the collector asks only
       with room for all of it.
     - ``test=backpressure``
   * - R5
     - The throughput rule could be read as 256, 256.02 or 341 cycles for one run.
     - low
     - The figure is counted over TLAST handshakes of output rows, and 256 is exact.
     - ``test=workload``
   * - R6
     - An output stall of about one pass let the end-of-pass copy overwrite unread results.
     - high
     - The copy waits for an empty buffer, the intensities hold meanwhile, and ``tap_accept`` stays low.
     - ``test=backpressure`` (a stall longer than two passes)
   * - R7
     - A short job packet never ended and blocked the next header; a late TLAST or a core reset in mid-packet
       framed later beats as headers.
     - high
     - TLAST ends every packet, short jobs run their complete passes, bad headers and excess beats are dropped to
       TLAST with a sticky flag, and headers carry a signature.
     - ``test=malformed``, ``test=core_reset``
   * - R8
     - Flags behind a closed lane gate stay unknown after reset (R2 seen from reset).
     - medium
     - As R2.
     - ``make four-state`` (runs R1 and R2)
   * - R9
     - The result handshake of R4, seen from a stall.
     - medium
     - As R4.
     - ``test=backpressure``
   * - R10
     - Two 32-bit saturations after the rounding points could never act, and a signed squarer wrapped at
       ``-2^27``.
     - low
     - Both rounded values are unsigned with no saturation. Only the field and intensity accumulators saturate.
     - ``test=saturation``
   * - R11
     - At four or five lanes a pass gives 32 or 40 pixels while the cadence goal still reads 256.
     - high
     - The bench prints ``pixels_per_pass``, the top's limits record it, and the README states it against 48.
     - ``test=workload`` (FIGURE pixels_per_pass)
   * - R12
     - The planned tile outline could not hold 7,500 scan flops and 16,500 other cells at 58%.
     - high
     - Outlines are computed from the synthesized area, at 58% and 1.5:1.
     - floorplan check in CI
   * - R13
     - The cell limits were read as the planned size.
     - medium
     - None. The limit is a ceiling at twice the estimate, and the planned sizes stay in the specification.
     - sign-off's ``size`` check at both levels (runs R1 and R2)
   * - R14
     - With feeds every 50 um the SRAM end drops 2.4 to 4.7%, over a 2% share.
     - medium
     - The top's share is 2.2% and the tile's 0.8%, and the top is fed every 25 um along each M9 strap.
     - sign-off's ``ir`` check at both levels: 0.29% in the tile, 1.58% at the top in run R2, after run R1 had
       the top at 2.65% with half the M8 and M9 straps
   * - R15
     - A 20 um spine is a channel between tiles and breaks the 12 um limit.
     - medium
     - The spine is 12 um, with a 32-bit window bus and an 8-bit result port.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A kernel packet one beat short, then a job, then a good kernel packet: the job waits for a valid kernel set,
       and the kernel header waits for the job, so only a reset ends it. A job that is the first packet after a core
       reset does the same.
     - high
     - A job header that arrives with no valid kernel set is dropped to TLAST and sets NO_KERNEL.
     - ``test=malformed`` (the sequence as described, then a job that must complete)
   * - S2
     - The field sum ``m(y + i, x + j) K(i, j)`` is a correlation, so a pupil loaded in its natural order gives an
       image mirrored in rows and columns, and a bit-exact bench cannot see it.
     - high
     - The stored tap is ``h(15 - i, 15 - j)``, the interface gives the loading order, and the model starts from
       the natural kernel.
     - ``test=impulse`` (an asymmetric two-tap kernel on a single mask sample)
   * - S3
     - The effect of ENABLE on accepted work was undefined, so ``presetn`` alone had no defined result.
     - medium
     - ENABLE gates only the taking of a header. ``presetn`` alone clears ENABLE and leaves core work, flags and
       counts as they are.
     - ``test=apb_reset``

Change requests
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Requested by the inspector's software. Software that takes a reference image from release 1.1 cannot tell
       whether an intensity clamped at 2^32 - 1, and a clamped reference pixel makes the comparison wrong there.
     - medium
     - Release 1.2 adds ERROR bit 6, FULL_SCALE, set when an output beat is taken with any intensity at 2^32 - 1
       and cleared like the other flags. It is a functional change of 1.1's routed top, with 1.1's tiles and
       layout. Releases 1.0 and 1.1 are unchanged, and bit 6 reads 0 there.
     - ``test=full_scale`` (each intensity word alone, writes of 0, a full-scale beat one cycle before, in and
       after the cycle of a clear, ``presetn`` and ``rst_n``) and ``test=near_full_scale`` (every intensity at
       2^32 - 2), at ``VARIANT=l6eco``, where every bench run compares ERROR with the model after each job
   * - C2
     - Asked for as a 1.25 GHz speed grade of release 1.2, which is closed only at 888.8 ps. At 800 ps these are at
       risk, each followed by what settles it:

       * the 96 field-accumulator loops (run A1, sign-off, flat timing)
       * the tap copy into the multipliers (run A1, sign-off)
       * the multiplier stages (run A1, sign-off)
       * the tile's ``tap_*`` inputs and ``tap_accept`` output in 280 ps, with the port registers in the skew window
         (run A1, sign-off)
       * the top's job queue (run A1, sign-off)
       * the SRAM read paths on their typical view with the doubled derate (run A1, sign-off)
       * the spine to the farthest tile (run A1, sign-off, flat timing)
       * the stream ports at 400 and 445 ps (run A1, sign-off, hand-off)
       * the balance of the tiles' registers against the top's (run A1, sign-off, flat timing)
       * the crossings between ``clk`` and ``pclk`` within 800 ps (run A1, sign-off)
       * the static drop with the SRAM power scaled to 6.7 and 4.5 mW (sign-off)
       * the SLVT share (targets)
       * utilization and the growth of both outlines (targets, sign-off's die figure)
       * the held pin order (sign-off's ``frozen`` check)
       * the bench at the new ratio of the clocks (bench, lane gates, full-scale mutants)
     - high
     - Release 1.3, ``make VARIANT=1g25``, places and routes release 1.2's sources afresh at 800 ps at both levels,
       to the budgets, accumulator form, outline rule, pin order and pending rule of the specification's section
       Speed grade. The RTL of releases 1.0 to 1.2 is unchanged.
     - * run A1, release 1.2 timed at 800 ps (``make speed-grade-analysis``, record "Timing analysis of release
         1.2 at 800 ps")
       * sign-off's timing, electrical, drop and frozen checks at both levels (``make signoff VARIANT=1g25``)
       * flat timing with all 96 loops listed (``make VARIANT=1g25 flat-timing``)
       * targets, the SLVT share in each level and over the engine, tile utilization against 58% and the channels
         (``make VARIANT=1g25 targets``)
       * bench, its 12 runs at ``+period_ns=0.800`` (sign-off's ``bench`` check at the top)
       * lane gates and full-scale mutants (``make VARIANT=1g25 lane-gates`` and
         ``make VARIANT=1g25 full-scale-mutants``)
       * hand-off, the consumer check on the written views (``make VARIANT=1g25 handoff-check``)

       ``make signoff VARIANT=1g25`` runs all of these but run A1 on the same layouts. Runs G4 and G5 (the release
       run) passed every one of them, and run A2, A1's script on G4's layouts, found no failing class.
   * - C3
     - Requested by the inspector's software. When its throughput drops, the software cannot tell whether the
       comparator is holding the output stream or the engine is slow to deliver.
     - medium
     - Release 1.5 adds STATUS ``[3]`` OUTPUT_HELD, a core sample of ``m_axis_tvalid & ~m_axis_tready``
       registered again mid-spine and synchronised to ``pclk``. It is made from 17 spare cells of release 1.4's
       routed top in metal and via layers alone, and REVISION reads ``32'h00000101``. ID is unchanged, and
       releases 1.0 to 1.4 read bit 3 as 0.
     - ``test=output_held`` (idle, a held beat, an APB reset alone while it waits, its release timed to the
       sampled edge, ready patterns that a single read cannot tell from idle, a core reset in mid-traffic) with
       ``test=apb``, ``test=core_reset`` and ``test=apb_reset`` at ``VARIANT=1g25m1``; sign-off of both levels
       (runs O2 and O4, SIGNOFF PASS at both levels)

Speed-grade review
------------------

The plan's review of the speed grade's limits and request (Design review of
the architecture plan, section Review of the 1.25 GHz speed grade's limits and
request) gave three findings, S1 to S3. They are listed here as V1 to V3,
because S1 to S3 already name the second review's findings in this document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Holding release 1.1's outlines with a goal on die area, and the tile at 58% utilization as well, left no area
       for the sizing and buffering that the multipliers and adders need to close at 800 ps. The tile of 1.1 already
       routed at 57.6% (run D2).
     - high
     - No goal on die area. Both outlines are sized for 58% as in 1.1, the top's pin order is held instead, and the
       release record gives both die areas against 1.1's.
     - the routed utilization and outlines in the release run G5 (``make signoff VARIANT=1g25
       SIGNOFF_FLAGS=--release``), from its targets check (tile utilization 57.5% against 58%, channels of 7.956 to
       8.004 um and a 12.0 um spine) and sign-off's die figures (11,016 and 146,092 um2)
   * - V2
     - The speed grade's locked pending row, ``*``, matches every check of every level, so a row listed under it
       could leave ``frozen``, ``goals`` or a released level open.
     - high
     - It stays one row, so that a missed speed-grade item can stand open with its figure. Such an item names only a
       timing check, the drop check or an own timing check of a speed-grade level, never ``frozen``, ``goals``,
       ``bench``, ``equiv``, ``rtl``, ``levels`` or a released level, and a release has nothing open.
     - the pending list at release, sign-off with ``--release`` at both levels
       (``make signoff VARIANT=1g25 SIGNOFF_FLAGS=--release``, run G5), with no pending row
   * - V3
     - A port budget read against the insertion delay, with ``tap_accept`` carrying the tile's insertion delay
       within its 280 ps and the stream ports the top's, would invite an early clock at the port registers and move
       them out of the skew window.
     - medium
     - Every port budget counts from the mean clock arrival at the registers, so the insertion delay cancels. The
       port registers must lie in the skew window around that mean instead, and the tiles' registers must be
       balanced against the top's.
     - the port paths and the port registers' skew in run A1 (``make speed-grade-analysis``, record "Timing
       analysis of release 1.2 at 800 ps") and in sign-off's ``slack`` and ``clocks`` checks at both levels
       (``make signoff VARIANT=1g25``, runs G4 and G5: port registers within 4.0 ps of the mean in the tile and
       11.9 ps at the top)

Release 1.4 review
------------------

The plan for release 1.4, spare cells and the revision register, had one
review, which gave five findings. The plan names them R1 to R5; they are
listed here as W1 to W5, because R1 to R5 already name the first review's
findings in this document. Run H1 is the first full sign-off of release 1.4
(``make signoff VARIANT=1g25sp``), and run M1 the sign-off of the metal-only
trials.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The plan signed the metal-only trial off on the ``frozen``, ``equiv`` and ``rtl`` checks alone, which judge
       connectivity. A reroute in the tile, which routed at 57.5% in release 1.3, can end on a pin it cannot reach,
       leave an open, a short or an antenna, or add a hold miss at FF against margins of +5.9 ps in the tile and
       +5.8 ps flat (both in run G5). Each of these passes a connectivity check and is a fault of the base layers.
       Mending an antenna with a diode adds a cell, which the frozen base layers do not allow.
     - high
     - Each trial is signed off in full on its own configuration, ``lane_tile_1g25sp_metal`` and
       ``aerial_engine_1g25sp_metal``: ``frozen`` on the base layers of release 1.4's routed level, equivalence
       against the changed RTL, routing, antennas, DRC, LVS and timing in both modes at every corner. Antennas are
       mended by a layer change only.
     - run M1: sign-off of both trial configurations on the layouts of ``make VARIANT=1g25sp metal-trials``, whose
       trial stage itself fails on a cell added, removed, moved or resized, an antenna or a routing violation
   * - W2
     - The revision bits' tie pairs were not kept. Synthesis drops a tie with no load, which at metal revision 0
       is every bit's high tie, and merges the constant into the read multiplexer with no failure in equivalence.
       Tie repair in placement can also swap a tie for a new one. Only a metal change that needs a high tie would
       find it missing.
     - medium
     - Both ties of each bit are kit cells in a kept wrapper, placed fixed side by side beside the APB group, and
       they and their nets are don't-touch.
     - ``make VARIANT=1g25sp targets`` (eight complete pairs, each on one row, each bit on one tie with the other
       unloaded; run H1) and ``make VARIANT=1g25sp targets-broken`` (fails on a missing tie, a tie moved off its
       row and a bit taken off its tie)
   * - W3
     - No spare group reached the spine. The tile rows fill the top's height but for the spine, and the plan put
       the groups in the logic west and east of the tile rows, so the top's cells on the spine (the tap register,
       repeaters and hold buffers) stood far from every group. Over such a distance an x1 spare is too weak for a
       tile port's 520 ps budget at 800 ps.
     - medium
     - Groups stand along the spine, at the tap register, mid-way along the tile columns and at each channel
       between them, 24 in all at the top. Every cell of the top must lie within 50 um of a group, and every cell
       of the tile within 30 um.
     - ``make VARIANT=1g25sp targets`` (the largest distance from a cell to its nearest group at each level;
       run H1) and ``make VARIANT=1g25sp targets-broken`` (fails on a tile group moved away and on a top cell
       moved beyond the die)
   * - W4
     - REVISION could be found only through an access that errors. ID was unchanged, so a driver had to read
       ``0x018`` on every part. Releases 1.0 to 1.3 answer it with ``apb_pslverr``, which some bridges report as
       a bus fault or answer with undefined data.
     - medium
     - ID's ``[7:4]`` is the register map's version, 0 in releases 1.0 to 1.3 and 1 from release 1.4, with
       LANES in ``[3:0]``. Software reads REVISION only when the version is 1 or more.
     - the bench's ID and REVISION reads, in the first cycle after both resets in every run, after reset and with
       output flowing (``test=apb``), in a core reset and in the first cycle after it (``test=core_reset``), in the
       first cycle after an APB reset (``test=apb_reset``), a write to REVISION refused with ``apb_pslverr``
       (``test=apb``); ``make VARIANT=1g25sp revision-mutants`` (the RTL and the trial's RTL with metal revision 3
       pass, and each of 12 mutants of ID and REVISION fails the bench)
   * - W5
     - The plan tied every input of a group yet put its flip-flops on the chains. A flip-flop whose SI and SE sit
       on the tie cannot shift, and stitching it would drive the tie net from the chain as well.
     - low
     - Only the gates' inputs and the flip-flops' D pins are on the tie. The flip-flops are scanned and stitched
       like every other register.
     - the scan shift simulation (``make VARIANT=1g25sp scan-check-lane_tile`` and ``scan-check-aerial_engine``),
       which fails on a scan flop that is on no chain; the ``spare inputs tied`` target at both levels, which
       fails on any other pin on a tie net (``make VARIANT=1g25sp targets`` and ``targets-broken``; run H1)

Release 1.5 review
------------------

The plan for release 1.5, metal revision 1 of release 1.4 with STATUS ``[3]``
OUTPUT_HELD, had one review, which gave four findings, K1 to K4. The review
read the plan against a fresh build of release 1.4's routed top whose DEF
equals the recorded digests. The request itself is C3 under Change
requests. Runs O2 and O4 are release 1.5's full sign-off
(``make signoff VARIANT=1g25m1``) and its release run from a clean clone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Written as ordinary RTL under new names, the core register and synchroniser would have left the
       resynthesized reference with idle spare flip-flops beside new registers, while the ECO netlist holds the
       same spares live and no register of the new names. No pairing covers them, and only a ``[[retimed]]``
       entry, which the plan forbids, would have closed equivalence.
     - high
     - The RTL patch writes the four registers through the very spare instances that the ECO uses
       (``g_spare[20].u_spare.u_flop_0``, ``g_spare[15].u_spare.u_flop_0``, ``u_spare_apb.u_flop_0`` and
       ``u_flop_1``), which gain a data input and an output, so the reference carries the ECO's names.
     - sign-off's ``equiv`` and ``rtl`` checks of ``aerial_engine_1g25m1``, every register paired and no
       ``[[retimed]]`` entry (runs O2 and O4, 6 of 6 items each)
   * - K2
     - A gate pin on the port net ``m_axis_tready`` adds 2.5 to 4 fF to a net that in release 1.4 drives only its
       input buffer, from a ``BUFx4`` driving cell that slows about 2.1 ps for each femtofarad at SS. The flat
       worst path (+6.2 ps) starts on that net and would end near 0 to -3 ps.
     - medium
     - The NOR2 takes ``m_axis_tready`` after its input buffer (about 0.85 ps per fF), never on the port's own
       net, and the net survey predicts the flat slack from the edits on placement estimates.
     - ``make VARIANT=1g25m1 net-survey`` and flat timing of release 1.5 (``make VARIANT=1g25m1 flat-timing``,
       run O2, +1.9 ps of flat setup at SS against the survey's +1.7 ps, run N1)
   * - K3
     - The crossing wire, about 600 um from the output FIFO group to the APB group, misses the 800 ps maximum
       delay from ``clk`` to ``pclk`` on low layers. In one stretch it took 722 to 772 ps at SS against 752 ps
       after setup and missed by 19.9 ps in one trial.
     - medium
     - The crossing's slack is a target of the ECO. The stage could not hold the route to M6 and M7, so the
       sample is registered again in the spare flip-flop of spine group 15, as the specification and the RTL
       state. The first stretch is a core path with 274 ps of
       slack, and the crossing from mid-spine takes 445 ps, 307 ps of slack at the ECO stage.
     - the crossing-slack target (``make VARIANT=1g25m1 targets``); sign-off's timing and crossings checks of
       ``aerial_engine_1g25m1`` with the spine register as the crossing's source (run O2, +306.5 ps of crossing
       slack at SS)
   * - K4
     - The draft had the core register read 0 from the second core cycle of a reset. ``m_axis_tvalid`` falls
       only at the third rising edge of ``clk`` after ``rst_n`` is sampled low, so the register clears at the
       fourth, and a bench check written from the draft fails on a core reset alone in mid-traffic with
       ``m_axis_tready`` held low.
     - low
     - The interface description states the rule in its own terms, section Outcomes where requests meet: the
       first core register reads 0 from the fourth edge, the spine register from the fifth, and STATUS ``[3]``
       within four ``pclk`` cycles after that.
     - ``test=output_held`` (a core reset alone in mid-traffic with ``m_axis_tready`` held low, reads timed
       around the fourth edge, then the first access after the reset); ``make VARIANT=1g25m1
       output-held-mutants`` (the RTL passes, and each of nine mutants fails the bench: bit 3 from valid or
       not-ready alone, inverted, on bit 4, stuck at 0 or 1, with one synchroniser stage or none, and metal
       revision 0)

Release 1.6 review
------------------

The plan for release 1.6, the low-power build of release 1.2, had one review,
which gave five findings, L1 to L5. Run B1 is the breakdown of release 1.2's
power before any change, run L1 the tile's clock gates, runs K1 to K5 the
top's clock arrivals, and run W1 release 1.6's full sign-off
(``make signoff VARIANT=l6lp``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Both SRAM models charge 1.345 pJ on every edge of ``clk`` whatever the enable, about 3 mW a macro. A gate on
       the SRAM clocks would remove some 22 mW in the model, three times the engine goal's saving, with no tile
       changed, a saving that only a real memory's model could confirm.
     - high
     - The SRAMs stay on the free-running clock, as in 1.2, and the specification says why.
     - the ``SRAM clocks free-running`` target, which traces each of the eight SRAM clock pins back to the ``clk``
       port through repeaters alone and fails on anything else (``make VARIANT=l6lp targets`` and
       ``targets-broken-drop-in``, run W1)
   * - L2
     - About 16% of the workload run is reset, loading and draining, in which the magnitude unit, shifter, result
       registers and clock tree still run, so a gate acting only outside passes could claim much of the tile's
       saving with no change while the engine streams; the tile's 10.24 mW also came from the tile's own bench.
     - medium
     - The locked figure stands, each level also reports its power over the streaming part alone for 1.2 and 1.6,
       and the tile runs 1.2's tile bench.
     - ``make VARIANT=l6lp power-windows`` (whole run, streaming part, impulse and saturation runs) and the
       streaming-power targets against release 1.2's windows (``runs/power_windows_1.2.txt``, run B1); the tile's
       sign-off configuration takes 1.2's tile bench (run W1)
   * - L3
     - In 1.2 the magnitude stages load zeros in every idle cycle; a register-for-register proof rejects a design
       that holds them, and the locked bench checks output words and cadence, not every port in every cycle.
     - medium
     - The engine is compared with 1.2 at its ports: by the equivalence checker's sequential mode from reset, and
       where that does not decide, by 1.2's and 1.6's RTL in lock-step on all twelve runs with every output port
       compared in every cycle. The gates were written so that every register holds 1.2's value in every cycle.
     - ``make VARIANT=l6lp lockstep`` (0 mismatches on all twelve runs; a tile whose results leave one cycle late
       gives 9,859 mismatches while the bench passes). ``make VARIANT=l6lp sequential-equivalence`` does not
       decide (exit 2 after its budget), so the lock-step run stands in.
   * - L4
     - An accumulator enable of "first tap or non-zero product" is low four cycles after the last tap of a pass that
       nothing follows at once, where lane 5's sample is a shifted-in zero, so ``snapshot_load`` is lost and pixel 5
       of the job's last row takes point 14's field.
     - medium
     - A gate closes only where every register behind it would load the value it holds. The snapshots keep their own
       enable on a clock of their own, and no enable comes from a loop's own sum: the 96 fields stay ungated
       beyond 1.2's lane gates.
     - the bench's twelve runs and the lock-step comparison (run W1); ``make VARIANT=l6lp power-gates``, which fails
       when a snapshot gate also opens with the lane's busy enable (mutant ``snapshot_busy``); flat timing lists
       all 96 loops as single adds (run W1)
   * - L5
     - The integration notes give the chip ``clk`` insertion delays of 354 ps at SS and 237 ps at FF, counted from
       the engine's mean register arrival. A tree 30 ps shorter, with the chip keeping 1.2's balance, lets
       rasterizer data reach ``s_axis_*`` 430 ps after the engine's edge against the 400 ps it was closed to,
       while sign-off, timing against the new mean, still passes.
     - medium
     - The top's mean ``clk`` and ``pclk`` arrivals at SS and FF are own targets, within 5 ps of 1.2's.
     - the four arrival targets of ``make VARIANT=l6lp targets`` and their broken inputs (runs K1 to K5, W1)

Derivative with 256x256 memories (release 1.7)
----------------------------------------------

The plan for release 1.7, release 1.6 with its eight SRAMs as three
``fakeram7_256x256``, was reviewed before the patch was written, which gave
five findings, Q1 to Q5. Runs F1 and C0 to C9 are the top's floorplan and
clock trials, run D1 its drop estimate on the clock tree, and run V3 its full
sign-off (``make signoff VARIANT=l6wm``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The ports cannot match release 1.6 cycle for cycle: a window load takes 800 reads where 1.6 takes 768 with
       the stream idle, and with the stream writing 1.6's bank conflicts and 1.7's single port move the first pass
       by data-dependent amounts, so ``s_axis_tready`` and mid-run status move with it.
     - high
     - 1.7 is equal to 1.6 on transactions (output beats' data and TLAST, APB reads at quiet points, in order),
       each engine running the locked bench on its own, and the specification bounds the first pass after the
       16th row (808 cycles idle, 808 + W writing) and the last row's latency.
     - ``make VARIANT=l6wm transactions`` (all twelve runs equal, each job's first-pass and last-row cycles beside
       1.6's) and ``transactions-broken`` (a byte-swap mutant and an edited log caught); the bounds in
       ``make VARIANT=l6wm memory-schedule`` (runs V1, V3)
   * - Q2
     - Release 1.6's worst drop lies beside a kernel SRAM's read registers, and each 256x256 has twice or four
       times the read registers beside its pins.
     - high
     - The SRAM end keeps 1.6's width, with 24.19 um pin-side channels, so the read registers keep their density
       and the tiles their places.
     - the floorplan (run F1); ``make VARIANT=l6wm cts-drop`` on the clock-tree database (run D1: 1.35% VDD,
       1.42% VSS, the worst cell at the east edge, 1.30% beside the SRAMs, so the read registers were not gated)
       and ``cts-drop-broken``; sign-off's ``ir`` check on the routed top (run V3: 1.15%)
   * - Q3
     - A write that also fires on the first beat of a pair, or a feeder that reads both words for every beat
       (1,536 reads), only costs cycles, so the locked bench and a transaction comparison cannot see it.
     - medium
     - An own test counts the macro writes, the reads of each window load and the first-pass bound.
     - ``make VARIANT=l6wm memory-schedule``: one write for every two beats, 800 reads a load, the bound; six
       mutants caught with the bench passing, among them both named here (runs V1, V3)
   * - Q4
     - The stated 12 mW for each 256x256 was called cautious, but the 256x64's rate per bit gives 16 mW.
     - medium
     - The specification calls 12 mW an estimate between a straight-line fit on word width (10 mW) and the 256x64's
       rate per bit, and the integration notes state it as an assumption for the chip's grid.
     - the specification's section "Derivative with 256x256 memories" and the integration notes' 1.7 section
   * - Q5
     - Holding the arrivals to 1.6's figures would let them drift 6.3 ps from release 1.2's, which the chip keeps.
     - low
     - The top's mean ``clk`` and ``pclk`` arrivals at SS and FF are targets against release 1.2's figures.
     - the four arrival targets of ``make VARIANT=l6wm targets`` and their broken inputs (runs C0 to C9, U7):
       ``clk`` +4.6 and +4.1 ps with its trunk at triple width (C8) and the core reset ECO, ``pclk`` +3.3 and +0.5 ps
