Aerial-image engine
===================

The aerial-image engine computes the reference image of a photomask by Abbe
summation. You stream it a kernel set of 16 illumination source points and then
jobs of mask rows 64 samples wide. For every 16 consecutive mask rows it
returns one row of intensities, ``8 LANES`` pixels wide. The engine runs on
ASAP7 with a core clock of 1.125 GHz (888.8 ps), or 1.25 GHz (800 ps) in the
speed grade, and an APB clock of 100 MHz.

It is built as a top level, ``aerial_engine``, with its own logic and eight
SRAMs, and eight copies of one hardened tile, ``lane_tile``. The tiles stand in
two rows of four beside an east-west spine that carries the kernel taps, the
mask windows and the results. The ports, packet formats and registers are
specified in the interface description. This document specifies what the
engine computes, how work flows through it, and how it is laid out.

Function
--------

Samples and kernels
~~~~~~~~~~~~~~~~~~~

A mask sample ``m(r, c)`` is a signed 8-bit transmission, with row ``r`` and
column ``c`` from 0 to 63. Columns outside 0 to 63 read as 0.

Each source point ``s`` (0 to 15) has a pupil kernel ``h_s(a, b)`` of 16 by 16
complex taps, with signed 16-bit real and imaginary parts, and an unsigned
16-bit weight ``w_s``, which is a fraction with 16 bits (``w_s / 65536``).

The engine stores the kernel reversed. The stored tap ``K_s(i, j)`` is
``h_s(15 - i, 15 - j)``, and you must load the kernel packet in that order.
With the stored taps the engine computes a true convolution of the mask with
the pupil kernel, so an asymmetric pupil (coma, for example) is imaged the
right way round. Loading ``h_s`` in its natural order gives the image mirrored
in both rows and columns.

The tap index is ``n = 16 i + j``. Taps are applied in index order, 0 to 255.

Field
~~~~~

For output row ``y`` and pixel ``x``, the field of source point ``s`` is
accumulated over the taps in index order::

    F(0)   = m(y + i0, x + j0) * K_s(i0, j0)                 with n = 0
    F(n)   = sat28( F(n - 1) + m(y + i, x + j) * K_s(i, j) )  for n = 1 to 255

where the product is a complex number times a real sample, done separately for
the real and the imaginary part, and ``sat28`` clamps each part to the signed
28-bit range -2^27 to 2^27 - 1. The product of an 8-bit sample and a 16-bit
tap lies between -2^22 and 2^22, so the first tap cannot saturate. The
field is ``F = F(255)``. Because the clamp acts after every tap, the order of
the taps changes the result, and the engine never reorders them.

With the stored taps, ``F`` equals the convolution ``(m * h_s)`` at mask
position ``(y + 15, x + 15)``, clamped as above. Output row ``y`` therefore
lies 15 rows and 15 columns into the mask, in the region where the kernel
fits completely.

Intensity
~~~~~~~~~

The squared magnitude ``P = Re(F)^2 + Im(F)^2`` is unsigned and at most 2^55,
which the extreme field ``Re(F) = Im(F) = -2^27`` reaches. It is rounded to
nearest, ties to even, dropping 24 bits::

    Q = rne(P, 24)          at most 2^31
    T = rne(Q * w_s, 16)    at most 2^31 - 2^15

where ``rne(v, k)`` is ``floor(v / 2^k)``, plus one if the remainder is more
than half of 2^k, or exactly half and ``floor(v / 2^k)`` is odd. ``Q`` needs 32
unsigned bits and ``Q * w_s`` 48 bits. Neither ``Q`` nor ``T`` can overflow, so
neither has saturation logic.

The intensity of a pixel is the sum of ``T`` over the 16 source points, in
point order, with a 32-bit unsigned saturating accumulator::

    I(0) = T(0)
    I(s) = min( I(s - 1) + T(s), 2^32 - 1 )   for s = 1 to 15

Only the field accumulators and the intensity accumulator saturate.

The reference model (``model/aerial_model.py``) computes exactly these
formulas with integer arithmetic. It is the reference for every output word
that the testbench checks.

Passes and throughput
---------------------

A pass computes one output row. Tile ``t`` computes pixels ``x = LANES t + k``
for lanes ``k = 0`` to ``LANES - 1``, so it reads mask columns ``LANES t`` to
``LANES t + LANES + 14`` of rows ``y`` to ``y + 15``. A pass applies 16 source
points of 256 taps, which takes 4096 cycles, and passes follow each other with
no idle cycle when their rows are in the mask buffer and the output is not
stalled. Each lane then gives one pixel per source point every 256 cycles.

A job of ``R`` rows gives ``R - 15`` output rows, for ``y = 0`` to ``R - 16``
counted from the job's first row. A job therefore needs at least 16 rows.

``LANES`` is a parameter of both levels. It is 4, 5 or 6, chosen by the cell
count of the tile at trial synthesis. The value built is recorded in the ID
register and in the README. Release 1.0 builds the value that rule chose,
``LANES = 4``. The planned ``LANES = 6`` is built as a derivative with its own
configuration package and outline, release 1.1. Release 1.2 adds the flag
FULL_SCALE to 1.1 (see Errors), and release 1.3 is 1.2 closed at a core clock
of 1.25 GHz (see Speed grade).

Work flow
---------

Packets
~~~~~~~

The input stream carries packets, each a header beat followed by payload
beats, the last of which has TLAST. A kernel packet carries the 16 weights in
two beats and the 4096 stored taps in 1024 beats, 1027 beats in all. A job
packet carries the row count ``R`` in its header and 4 beats for each of its
rows. The beat layouts are in the interface description.

After a core reset the first beat taken is read as a header. After each TLAST
the next beat taken is a header.

Jobs
~~~~

A job is outstanding from the cycle its header is taken until the sequencer
issues the last tap of its last pass. At most two jobs are outstanding: the
active one and one that waits behind it. A job header is taken when fewer than
two jobs are outstanding, so that the next job's rows are in the mask buffer
before the active job ends, and the window feeder loads the next job's first
window during the active job's last pass. Jobs then follow each other with no
idle pass.

A job header is taken only while a valid kernel set is loaded. A job header
that arrives while no valid kernel set is loaded is dropped up to its TLAST
and sets the flag NO_KERNEL. This keeps the next kernel packet from waiting
behind a job that waits for it.

A job whose packet ends early (TLAST before ``4 R`` payload beats) keeps the
complete rows that arrived, ``R'`` of them, drops a partial last row, runs its
passes ``0`` to ``R' - 16`` and ends. It sets JOB_SHORT. With ``R'`` under 16
it runs no pass and is not counted as done. Beats after the ``4 R``-th payload
beat are dropped up to TLAST and set JOB_LONG. A job that runs no pass stays
outstanding until the jobs ahead of it have issued their last tap.

Kernel sets
~~~~~~~~~~~

A kernel header waits until no job is outstanding, so the kernel store and the
weights are never written while a pass reads them. Taking the header clears
the kernel set's valid bit. The set becomes valid when the packet ends with
TLAST on exactly its 1027th beat. A packet that ends earlier leaves the set
invalid. One with no TLAST on its 1027th beat also leaves it invalid, and its
further beats are dropped up to TLAST. Both set KERNEL_LENGTH.

Flow control and stalls
~~~~~~~~~~~~~~~~~~~~~~~

The input has a two-entry skid buffer, and ``s_axis_tready`` is high while
it has room. The buffer stops draining in these cases, so ``s_axis_tready``
falls once it holds two beats:

* while a header waits: ENABLE is 0, a kernel header waits for the
  outstanding jobs, or a job header waits for a free job slot;
* while the mask buffer holds 128 rows that are still needed and the next
  beat would start a new row;
* of the headers that fail their checks, one with a wrong signature or type
  waits only for ENABLE, and a job header with fewer than 16 rows waits for a
  free job slot like any job header.

``s_axis_tready`` is also low while the core is in reset and for the first
cycles after it (see Resets).

A mask row is needed until the window of the last pass that reads it has been
sent to the tiles. Because a waiting header always has every row of the jobs
ahead of it in the buffer, neither wait can deadlock.

When the output is stalled, results stay in the output FIFO, then in each
tile's result buffer, then in the tiles' intensity accumulators. A tile whose
result buffer still holds a pass lowers ``tap_accept``, and the sequencer
starts no pass until every tile accepts. A pass is never stopped once it has
started, and no result is overwritten. Once the output drains, passes resume
and the stream input takes rows again.

ENABLE
~~~~~~

ENABLE gates only the taking of a header. A packet whose header has been taken
is received to its end, and accepted jobs run to their end, whatever ENABLE
does. With ENABLE at 0 the engine finishes all accepted work and then holds
``s_axis_tready`` low at the next header.

Errors
~~~~~~

Each malformed case is dropped as described and sets a sticky flag in the
ERROR register. The engine carries on with the next header. A header with a
wrong signature or type is dropped with the rest of its packet, up to TLAST,
and so is a job header with fewer than 16 rows. Release 1.2 adds
one flag that marks a result rather than a malformed input, FULL_SCALE.

==============  ===========================================================
flag            set when
==============  ===========================================================
HEADER          a header's signature or packet type is wrong
JOB_ROWS        a job header gives fewer than 16 rows
JOB_SHORT       a job packet ends before its last row
JOB_LONG        a job packet runs on after its last row
KERNEL_LENGTH   a kernel packet is not exactly 1027 beats long
NO_KERNEL       a job header arrives while no valid kernel set is loaded
FULL_SCALE      an output beat is taken with an intensity of 2^32 - 1
                (from release 1.2)
==============  ===========================================================

A job header is checked in this order, and only the first failing check sets
its flag: the signature and type (HEADER), the row count (JOB_ROWS), then the
kernel set (NO_KERNEL). A header with TLAST is a packet of one beat. As a job
header that passes these checks it has no rows, so it sets JOB_SHORT and runs
no pass. As a kernel header it sets KERNEL_LENGTH, and the kernel set is left
invalid. KERNEL_LENGTH is set on the 1027th beat when that beat has no TLAST.

FULL_SCALE is set in each cycle in which the output stream transfers a beat
(``m_axis_tvalid`` and ``m_axis_tready`` high) and any of the beat's four
intensity words is 2^32 - 1. Every intensity that clamped in the intensity
accumulator leaves the engine as 2^32 - 1 and sets the flag. A sum of exactly
2^32 - 1 that did not clamp sets it too, because the output word cannot tell the
two apart. An intensity sets nothing while it is still inside the engine, only
when its beat is taken.

A flag stays set until it is cleared by a write of 1 to its bit of ERROR, or
by a core reset. The clear is applied in one core cycle, and the register
takes ``(flags & ~clear) | set`` in that cycle, so a flag that is cleared and
set in the same cycle stays set. This holds for every flag. For FULL_SCALE it
means that a full-scale beat taken in the cycle the clear is applied leaves
the flag set after the write, as does any full-scale beat taken later.

FULL_SCALE exists from release 1.2 on, in the six-lane derivative whose
configuration package enables the flag, and so in releases 1.3 and 1.4, which
are built from 1.2's sources. Release 1.2 is a functional change of
release 1.1's routed top, and its tiles and their layout are those of 1.1. In
releases 1.0 and 1.1 ERROR has six flags, and its bit 6 reads 0 and ignores
writes.

Resets
~~~~~~

The engine has two reset domains. Both resets are active low, asynchronous at
the pins, and reach the logic through two-stage synchronisers, after which
every flip-flop that has a reset takes it synchronously. A reset pulse that no
rising edge of its clock samples low has no effect. The tiles take the core
reset two ``clk`` cycles after the top's blocks, so a core reset that one to
three edges sample acts as one of four cycles, and the top's blocks leave it
only after the tiles' reset has reached every port between them.

``rst_n`` alone resets the core: the stream input, job queue, kernel valid bit,
mask buffer pointers, sequencer, feeders, tiles, result collector, output FIFO,
error flags and the row and job counts. A packet in flight on the input is cut,
and the first beat taken after the reset is read as a header, so the rest of
the cut packet is dropped with HEADER set. A row in flight on the output is cut
without TLAST.
The SRAM contents are kept but are not read again until rewritten. ENABLE is in
the APB domain and keeps its value.

``presetn`` alone resets the APB domain: ENABLE returns to 0 and a pending
flag clear is abandoned. The core keeps running. Work already accepted
finishes, and because ENABLE is 0 no new header is taken until software sets
ENABLE again. Flags and counts are core state, so they keep their values and
read correctly again once the APB domain is out of reset.

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` and ``m_axis_tvalid`` are low during a core reset, and
``apb_pready`` is low during an APB reset. The interface description gives the
first cycle in which each port takes a transfer again.

Architecture
------------

Top
~~~

================  =============================================================
unit              function
================  =============================================================
stream input      A two-entry skid buffer on the 128-bit input, the header
                  parser and the packet state. It writes kernel beats to the
                  kernel store and weights, and mask beats to the ring.
kernel store      Four 256x128 SRAMs. Tap ``n`` of point ``s`` is in SRAM
                  ``s / 4`` at address ``64 (s mod 4) + n / 4``, in 32-bit field
                  ``n mod 4``, real part in the low half.
weights           Sixteen 16-bit registers, written from the kernel packet.
mask ring         Four 256x64 SRAMs holding 128 rows of 64 samples. Word ``k``
                  (8 samples) of row slot ``r`` is in SRAM ``k mod 4`` at address
                  ``2 r + k / 4``. A beat of 16 samples writes two SRAMs at once.
sequencer         Starts a pass when the window feeder has loaded the pass's
                  window and every tile asserts ``tap_accept``, then issues
                  4096 taps on consecutive cycles.
tap feeder        Reads one kernel word every fourth tap, registers it beside
                  the SRAM, selects the tap and drives the single tap register
                  in the middle of the spine, which drives all eight tiles.
window feeder     For the next pass, reads two adjacent ring words for each
                  4-sample beat and cuts the tile's samples with a funnel
                  shift. It sends each tile 16 rows of ``ceil((LANES + 15) / 4)``
                  beats while the current pass runs, and the first window of
                  the next job during the active job's last pass.
result collector  Requests each tile's results in tile order when the output
                  FIFO has room for all of them, assembles the bytes into
                  intensities, packs four per beat and sets TLAST on the last
                  beat of each row.
output FIFO       Holds output beats while ``m_axis_tready`` is low.
APB registers     In the ``pclk`` domain. Every signal that crosses between the
                  domains passes through a synchroniser wrapper.
================  =============================================================

A stream write to the ring and a window-feeder read of the same SRAM can meet
in one cycle, since each SRAM has a single port. The write goes first and the
feeder reads in a later cycle. The feeder needs 1536 word reads per pass of
16,384 SRAM cycles, so this costs no throughput.

Tile
~~~~

The tap path takes five cycles from the tile's pin to the field accumulators,
against the limit of six:

======  =====================================================================
cycle   stage
======  =====================================================================
0       port registers on every input
1       lane copy of the tap, and the row shifter's output
2       first multiplier stage: two partial products for each multiplier
3       product register
4       field accumulator, a saturating carry-propagate add with its clear
======  =====================================================================

The mask window has two buffers of 16 rows by ``LANES + 15`` samples. The
window feeder writes the shadow buffer, and the buffers swap when the first tap
of a pass (point 0, index 0) leaves the port register. The row read in that
same cycle already takes the new buffer. The top must deliver the first window
beat for the next pass at least one cycle after that first tap, so that it
lands in the new shadow buffer. ``win_last`` marks the window complete.

The row shifter loads window row ``i`` when the tap in the port register has
``j = 0``, and shifts by one sample on every other tap, so lane ``k`` reads
sample ``k + j`` of row ``i``.

Each lane has its own copy of the tap, two 8x16 multipliers in two stages and
two 28-bit field accumulators. The first tap of a point clears an accumulator
by loading the product. The loop from the accumulator through the adder and
the clamp back to the accumulator closes in one cycle. There are
``2 LANES`` of these loops in a tile and ``16 LANES`` in the engine, and no
timing exception covers them.

When the last tap of a point has been added, each lane's field is copied to a
snapshot register, and the point's weight with it. The tile's single magnitude
unit takes the snapshots one lane a cycle, computes ``T`` and adds it into that
lane's 32-bit intensity accumulator, which the point 0 result loads. After
point 15 the intensities are copied to the result buffer as soon as it is empty,
and the accumulators hold their values until then.

``tap_accept`` is high when the shadow window is complete, the result buffer is
empty and no copy waits. The sequencer reads it only when it is about to start
a pass. ``res_full`` says that the buffer holds a pass. A one-cycle
``res_request`` makes the tile send ``4 LANES`` bytes on consecutive cycles, a
fixed number of cycles later.

Each lane's pipeline has its own ICGx1 clock gate. It is enabled while a valid
tap enters or is inside the lane, while the snapshot waits to be taken, and
during reset. Each row of each window buffer has a gate, enabled when the
feeder writes that row. Valid bits and control flags stay on the free clock,
and every gate's test enable is ``scan_en``.

Clocking
--------

``clk`` enters on the west edge at the spine and runs as a trunk along the
spine. Its sinks are the eight tiles' clock pins, the top's registers and the
SRAM clock pins, which hang on the register tree. The top's tree is balanced
so that the tiles' registers, after the tile's own insertion delay, meet the
top's registers. ``pclk`` has a small tree of its own in the north-west corner
beside the APB pins.

The two clocks are asynchronous. Crossings:

===============================  =============  ========================================
signal                           direction      scheme
===============================  =============  ========================================
``rst_n``                        pin to core    two-stage synchroniser
``presetn``                      pin to APB     two-stage synchroniser
ENABLE                           APB to core    two-stage synchroniser, a level
core status                      core to APB    two-stage synchroniser per bit, levels
error flags, ERROR ``[5:0]``     core to APB    two-stage synchroniser per bit, levels
FULL_SCALE, ERROR ``[6]`` (1.2)  core to APB    two-stage synchroniser, a level
OUTPUT_HELD (1.5)                core to APB    two-stage synchroniser, a level
flag clear, mask ``[5:0]``       APB to core    toggle with held mask, acknowledged
mask ``[6]`` (1.2)               APB to core    held with mask ``[5:0]``, same toggle
row and job counts               core to APB    Gray-coded counters, two stages per bit
===============================  =============  ========================================

The flag clear sends a toggle through a two-stage synchroniser into the core,
which applies the mask for one cycle and returns the toggle as its
acknowledge. The mask is held in the APB domain from the toggle until the
acknowledge has crossed back, so the core reads it only while it is stable.

Timing budgets
~~~~~~~~~~~~~~

In releases 1.0 to 1.2 the period is 888.8 ps, with 27 ps of setup and 8 ps
of hold uncertainty, 5% on-chip variation on cells and nets, and 10% on the
SRAMs, whose view is typical only. Setup is closed at SS (0.63 V, 100 C) and
hold at SS and FF.

======================================  =====================  ===============
path                                    outside the block      inside
======================================  =====================  ===============
tile ``tap_*`` inputs, ``tap_accept``   578 ps (65%)           311 ps
other tile ports                        578 ps                 311 ps
top ``s_axis_`` inputs                  400 ps                 489 ps
top ``m_axis_`` outputs                 445 ps                 444 ps
``s_axis_tready``                       445 ps                 444 ps
``m_axis_tready``                       400 ps                 489 ps
APB                                     4 ns of 10 ns          6 ns
======================================  =====================  ===============

Because every tile port is registered at the pin, 311 ps covers the input
buffer, the wire to the port register and its setup. The kernel tap leaves
the top's single tap register in the middle of the spine and reaches the
farthest tile pin about 160 um away within its 578 ps, and inside the tile it
fans out from the port register to the ``LANES`` lane copies.

Floorplan
---------

The first sizes below come from the planned cell counts. Trial synthesis
redoes them, and the flow computes the outlines from the synthesized area.

Tile
~~~~

At ``LANES = 6`` a tile holds about 7,500 scan flip-flops, the window alone
5,376 of them, and about 16,500 other cells, about 4,400 um2 of cells with scan
and repair. At 58% utilization that is about 7,600 um2 of core, which at 1.5:1
is about 71 um by 107 um. The short edge faces the spine and holds every pin,
on M5, grouped by interface with the tap pins in the middle. The port
registers line the pin edge, the lanes and the magnitude unit lie next to them,
and the window buffers fill the far half. The tile routes on M1 to M6 and has
its supply pins on M6.

Top
~~~

The top is a 2:1 rectangle. The spine is a 12 um channel between the two rows
of tiles, the widest that the channel limit allows, running the full width at
mid-height. At its busiest point it carries about 230 wires (taps 61,
window 48, results 96, tap accepts, scan and reset) on about 440 tracks of M4
and M6. The tiles stand in the east part with channels of 8 um between them,
and the result collector and output FIFO lie east of them. The north row is
placed as drawn with its pins facing south, and the south row is mirrored about
the x axis so that its pins face north.

The kernel store lies north-west of the spine and the mask ring south-west,
each a row of four SRAMs with their pins facing east and channels of at least
12 um for pin access and hold buffers. The input stream and ``clk`` enter on
the west edge at the spine, the output stream leaves on the east edge at the
spine, and the APB ports and ``pclk`` are on the north edge above the kernel
store. The tap register sits at the middle of the tile rows, so that the
farthest tile pin is about 160 um away. The top routes signals up to M7.

Width follows from the tile rows: four tiles of width ``W`` and three 8 um
channels, plus the SRAM block (four SRAMs of 16.7 um with 12 um channels) and
the collector. Height follows from two tiles of height ``H``, the 12 um spine
and the core margins. The flow derives both from the synthesized tile and
keeps the die at 2:1.

Power
-----

The tile has M1 rails with M2 followpins and straps on M5 and M6, and its
supply pins on M6. The top has a mesh on M8 and M9 over the whole die, M7
straps down to the tiles' M6 pins, and macro grids on M5 over the SRAMs' M4
pins. The M7, M8 and M9 straps share a pitch of 10.8 um, since at twice that
pitch for M8 and M9 the SRAM end dropped 2.65% (the project's run R1).

The static drop budget of 3% is shared out as 0.8% inside a tile and 2.2% at
the top, since the drops add. The SRAMs put about 2.8 W/mm2 on the west end,
against about 1 W/mm2 over the die, so the top's analysis is fed where an
assumed chip grid crosses the M9 straps, every 25 um along each strap. The
analysis adds 6 mW to each 256x128 SRAM and 4 mW to each 256x64 SRAM, on top
of the power that their Liberty views give on the workload (about 3.2 mW
each).

Test
----

Every register is scanned with SDFHx1, which has only an inverted output, so
chains invert. A tile has four chains. The top has eight ``clk`` chains, which
pass through the tiles row by row, and one ``pclk`` chain. Core chain c runs
from ``scan_in[c]`` through tile chain c mod 4 of each tile of row c / 4 (the
north row first), west to east, and then through a share of the top's ``clk``
flops to ``scan_out[c]``. The RTL wires the tile part of each chain, so that
the tiles' scan inputs have the same drivers in the RTL and in the layout;
the top's flops join at layout. ``scan_en`` has its
own buffer tree and drives the test enable of every clock gate. Mode ``func``
holds ``scan_en`` at 0, and mode ``shift`` holds it at 1 with both clocks at
100 MHz. No chain ends on a synchroniser's first stage.

Speed grade
-----------

Release 1.3 is release 1.2 closed at a core clock of 1.25 GHz (800 ps) at both
levels. Its function is that of 1.2, with six lanes, 48 pixels a pass and
FULL_SCALE in bit 6 of ERROR, at 256 cycles per source point. You build it
with ``make VARIANT=1g25``, which places and routes both levels afresh from
release 1.2's sources. It is not an ECO, and the RTL of releases 1.0 to 1.2 is
not changed for it.

Budgets at 1.25 GHz
~~~~~~~~~~~~~~~~~~~

The budgets hold at both levels in mode ``func`` unless the table names
another mode.

========================================  ==================================================
budget                                    release 1.3
========================================  ==================================================
core clock ``clk``                        800 ps
clock uncertainty                         27 ps setup, 8 ps hold
both clocks in mode ``shift``             100 MHz
APB clock ``pclk``                        100 MHz
APB ports                                 4 ns of 10 ns outside the top
``s_axis_`` inputs, ``m_axis_tready``     400 ps outside the top, 400 ps inside
``m_axis_`` outputs, ``s_axis_tready``    445 ps outside the top, 355 ps inside
tile ``tap_*`` inputs, ``tap_accept``     520 ps (65%) outside the tile, 280 ps inside
other tile ports                          520 ps (65%) outside the tile, 280 ps inside
crossings between ``clk`` and ``pclk``    800 ps
reset pins to their synchronisers         800 ps
corners                                   setup at SS, hold at SS and FF, power at TT
on-chip variation                         0.95 and 1.05 on cells and nets, 0.90 and 1.10
                                          on the SRAMs' typical view
static drop                               0.8% in a tile, 2.2% at the top
SRAM power added for the drop analysis    6.7 mW per 256x128, 4.5 mW per 256x64
cells                                     at most 48,000 in a tile and 24,000 in the top's
                                          own logic
SLVT cells                                at most 32% of the cells in each level and over
                                          the engine
========================================  ==================================================

The corners and derates are those of release 1.1 (see Timing budgets). The
SRAM power for the drop analysis is the 6 mW and 4 mW of 1.125 GHz (see Power)
scaled with the clock and rounded up.

The stream ports keep the absolute delays that they have at 1.125 GHz,
because the timing of the rasterizer that drives the input stream and of the
comparator that takes the output stream does not scale with the engine's
clock. The tile's ``tap_*`` inputs and ``tap_accept`` output take 65% of the
period outside the tile, which leaves 280 ps for the input buffer, the wire to
the port register and its setup. The tile's other ports (the window and result
ports, ``res_request``, ``rst_n`` and the scan pins in mode ``func``) are given
the same share, 520 ps. That share is a choice carried over from 1.125 GHz, not
a figure derived from their paths.

Every port budget counts from the mean clock arrival at the registers of its
level, so the insertion delay cancels out of it. Do not give a port register
an early clock to meet a budget. The registers on port paths must lie inside
the skew window around that mean, and the top's clock tree must balance the
tiles' registers, after the tile's own insertion delay, against the top's
registers (see Clocking).

Accumulators and tap latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 96 field accumulators, 12 in each tile, must close its loop in one
800 ps cycle as one saturating carry-propagate add with its clear, and no
timing exception covers it. A carry-save or interleaved accumulator is not
allowed, because the clamp after every tap makes the order of the taps part of
the result (see Field).

The tap may take at most six cycles from the tile's pin to the field
accumulators. Release 1.2's sources, which the speed grade builds, take five:
the port register, the lane copy, two multiplier stages and the accumulator
(see Tile).

Outlines and pins
~~~~~~~~~~~~~~~~~

The floorplan script sizes both outlines from the synthesized area as for
release 1.1 (see Floorplan), the tile for 58% utilization at 1.5:1 and the top
at 2:1, with channels of at most 12 um. The speed grade has no goal on die
area, so both levels can grow. The release record gives both die areas against
those of release 1.1, 10,820 um2 for the tile and 143,766 um2 for the top (the
project's run D2).

The top keeps release 1.2's pin edges and pin order, and the tile keeps release
1.1's pin order along its spine edge. Sign-off's ``frozen`` check holds each
level's pin order to the routed level of that release. Pin positions move with
the outlines.

Open items
~~~~~~~~~~

Until release 1.3, an item of the speed grade that three
well-founded attempts have missed may stand on the pending list with its best
figure and cause. Such a row names only a timing check or the drop check of a
speed-grade level, or one of the project's own timing checks. It never names
``frozen``, ``goals``, ``bench``, ``equiv``, ``rtl`` or ``levels``, nor a level
of an earlier release. A release has nothing open.

Spare cells and revision register
---------------------------------

Release 1.4 is release 1.3 with spare cells and a revision register in its
base layers, so that a fix after tape-out changes only the metal and via
layers and software can tell the releases apart. Its function, budgets and
limits are those of release 1.3 (see Speed grade), apart from the ID and
REVISION registers of the interface description. You build it with
``make VARIANT=1g25sp``, which patches a copy of the sources after the
full-scale patch and places and routes both levels afresh.

Spare groups
~~~~~~~~~~~~

A spare group, the module ``spare_cells``, holds 17 RVT cells of the kit:

============  =====  ======================================================
cell          count  note
============  =====  ======================================================
``TIELOx1``   1      the group's tie
``INVx1``     4
``NAND2x1``   2
``NOR2x1``    2
``AOI22x1``   1
``OAI22x1``   1
``XOR2x1``    1
``AO22x1``    1      a multiplexer, with a spare inverter on the select
``BUFx2``     2
``DFFHQNx1``  2      swapped for ``SDFHx1`` at scan insertion, like every flop
============  =====  ======================================================

A group takes about 1.9 um2, or 2.0 um2 with its scan twins. The gate inputs
and the flip-flops' D pins are tied low on the group's tie, and the outputs are
left open. The flip-flops take their clock from the tree and are scanned and
stitched like every other register, so SI and SE are on a chain and on
``scan_en``, never on the tie.

The tile has 12 groups on a grid of 3 columns by 4 rows over its core. The top
has 24 groups in its own logic, 23 on ``clk`` and one on ``pclk``:

================  ======  ======================================================
unit              groups  place
================  ======  ======================================================
stream input      1       on the spine at the west edge
kernel store      3       in the channels between its SRAMs
mask ring         5       in the channels between its SRAMs, and two south of it
sequencer         1       between the kernel store and the tiles
window feeder     1       between the ring and the tiles
status counters   1       north of the kernel store, at its east end
APB registers     1       north of the kernel store by the APB pins, on ``pclk``
tap register      1       on the spine in line with the third SRAM channel,
                          beside the tap feeder
spine             6       on the spine, mid-way along each of the three western
                          tile columns and each channel between columns
result collector  1       on the spine, mid-way along the eastern tile column
output FIFO       3       in the east strip, at the spine and 80 um north and
                          south of it
================  ======  ======================================================

Every cell must lie within 30 um of a group in the tile and within 50 um at
the top, measured from the cell's centre to the nearest group's centroid.

No logic reads a spare cell, so each is a kit-cell instance with a keep
attribute for synthesis. The floorplan script places each group after the taps
and before global placement, as fixed cells on two adjacent rows at the free
place nearest its point. It marks the gates, the tie and the tie net
don't-touch, so that repair neither resizes, removes nor buffers them, and
leaves the flip-flops free for the clock tree but fixed in place. The scan swap
keeps a fixed flip-flop's twin where the flip-flop stood.

A fix uses a spare where it stands. Its input is disconnected from the tie and
connected to the net that it must read, the loads move onto its output, and
only the touched nets are routed again. No cell is added, removed, moved or
resized, and an antenna is mended by a layer change, because a diode would be
a new cell.

Revision register
~~~~~~~~~~~~~~~~~

The base revision in REVISION is a constant of the read logic and changes with
the base layers. Each of the eight metal revision bits is wired to one of its
own pair of kit tie cells, a ``TIEHIx1`` and a ``TIELOx1`` side by side, and a
metal change moves the wire to the other tie. Release 1.4 wires every bit to
its low tie, for metal revision 0. The pairs are kept, fixed and marked
don't-touch like the spare cells, in one row beside the APB group. The keep
attribute matters here, since a tie with no load would otherwise vanish in
synthesis and the bit would become a constant of the read logic.

Outlines, pins and the flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile is sized for 58% at 1.5:1 from its cell area, spare cells counted,
and the top from the tile, as in release 1.3. Both levels keep release 1.3's
pin order, which sign-off's ``frozen`` check holds against release 1.3's
routed levels.
The top reads its pins' edges, layers and order from release 1.3's routed
database.

The floorplan also places the full-scale flag fixed in the east strip beside
the output stream. In release 1.3 the placer put it at x = 143 um, at the
west end of the spine, and the path from ``m_axis_tready`` at the east edge to
the flag was the worst at the top and in flat timing (run G4).

Metal-only trials
~~~~~~~~~~~~~~~~~

One trial at each level shows that the spares can be used. They are not
released.

=====  ==========================================================================
level  change
=====  ==========================================================================
top    metal revision 3: bit 0 moves to its high tie, and bit 1 is taken from its
       low tie through the APB group's spare inverter
tile   a register is cloned into a spare flip-flop, whose output drives part of
       the register's load through a spare buffer
=====  ==========================================================================

``make VARIANT=1g25sp metal-trials`` makes each change on the routed level in
metal and via layers alone. Each trial is signed off in full on its own
configuration, with release 1.4's limits, the base layers frozen to release
1.4's routed level and equivalence against the changed RTL (the tile's own
RTL, since a clone changes no function). Every check applies, routing,
antennas, DRC, LVS and timing in both modes at every corner included,
because a fault there would lie in base layers that cannot be mended after
tape-out.

Output-held status
------------------

Release 1.5 is metal revision 1 of release 1.4 (base revision 1). It adds one
status bit, OUTPUT_HELD in STATUS ``[3]``, made in the metal and via layers
alone on release 1.4's routed top from 1.4's spare cells. The tile, the
budgets and the limits are those of release 1.4, and so is the function apart
from STATUS ``[3]`` and REVISION. You build it with ``make VARIANT=1g25m1``,
which starts from release 1.4's routed top as ``make VARIANT=1g25sp`` builds
it and writes into ``build/1g25m1/``.

Request
~~~~~~~

The bit was asked for by the inspector's software. When its throughput drops,
the software must be able to tell whether the comparator is holding the output
stream, with beats offered and not taken, or whether the engine is slow to
deliver them.

Function
~~~~~~~~

A core register samples ``m_axis_tvalid & ~m_axis_tready`` in every ``clk``
cycle, so it is high in the cycle after one in which a beat waited and was not
taken. A second core register on the spine takes its value one ``clk`` cycle
later, and a two-stage synchroniser on ``pclk`` carries it to STATUS ``[3]``
at ``0x008``. A change reaches the register within four ``pclk`` cycles, as
for the other status bits, because the extra ``clk`` cycle (0.8 ns) is well
inside a ``pclk`` cycle of 10 ns.

The bit is a sample of a level that can change in every core cycle, and one
read shows one sampled cycle. Software should therefore read it a few times
before it concludes that the output is held.

The four registers are spare flip-flops of release 1.4:

==============  ==================================  ======  ================================
register        instance                            clock   place
==============  ==================================  ======  ================================
sample          ``g_spare[20].u_spare.u_flop_0``    clk     output FIFO group, east strip
spine           ``g_spare[15].u_spare.u_flop_0``    clk     spine group 15, mid-spine
first stage     ``u_spare_apb.u_flop_0``            pclk    APB group, by the APB pins
second stage    ``u_spare_apb.u_flop_1``            pclk    APB group
==============  ==================================  ======  ================================

Each has only an inverted output. The four inversions cancel, so the second
stage's output is the held level and needs no inverter before the read data.

REVISION reads ``32'h00000101``, base revision 1 and metal revision 1. ID is
that of release 1.4, with map version 1, because the map version changes only
with the base layers. Software that reads base revision 1 therefore knows
that STATUS ``[3]`` is present when the metal revision is 1 or more. Releases
1.0 to 1.4 read STATUS ``[3]`` as 0.

Second core register
~~~~~~~~~~~~~~~~~~~~

The wire from the output FIFO group to the APB registers is about 600 um
long. The constraints bound every path from ``clk`` to ``pclk`` by a maximum
delay of 800 ps with no clock latency, which leaves 752 ps after setup. Taken
in one stretch through spare buffers, the crossing took 722 to 772 ps at SS,
and in one trial it missed by 19.9 ps. The sample is therefore registered again
in the spare flip-flop of spine group 15. The first stretch is then a core path,
with 274 ps of slack against the 800 ps period, and the crossing from mid-spine
takes 445 ps, 307 ps of slack at the ECO stage. The crossing's slack is one of
the ECO's targets.

Resets
~~~~~~

The four flip-flops are spares and have no reset. The bit follows the stream
instead. During a core reset ``m_axis_tvalid`` falls, so the sample and then
the spine register read 0, and STATUS ``[3]`` follows within four ``pclk``
cycles. The interface description, section Outcomes where requests meet,
gives the cycles. An APB reset alone leaves the core registers as they are,
and the synchroniser keeps running on ``pclk``, so STATUS ``[3]`` reads its
true value in the first access after the reset.

Scan shifts through the spare flip-flops as through every other register.
After a scan test, as after power-up, they hold whatever they last took, so
the bit may read 1 until ``clk`` and ``pclk`` have run a few cycles with the
output stream idle.

RTL
~~~

``make VARIANT=1g25m1`` applies the output-held patch to its copy of the
sources after the full-scale and revision patches. The patch writes the four
registers through the very spare instances that the ECO uses, which gain a
data input and an output. In every other group the flip-flops keep their data
input on the tie and their output open. The reference netlist then carries the
ECO's names, and equivalence pairs every register with no ``[[retimed]]``
entry. Registers written under new names would have left the reference with
idle spares beside new flip-flops, which no pairing covers.

The ECO
~~~~~~~

The metal change runs as a layout stage on release 1.4's routed top, rebuilt
by make, whose DEF and GDS equal the recorded digests. It makes these edits:

* The NOR2 of group 20 takes the output register's inverted valid and
  ``m_axis_tready`` after its input buffer, and feeds the group's flip-flop 0
  through the group's two buffers and two inverter pairs.
* The sample goes through the buffers of groups 19 and 17 to flip-flop 0 of
  group 15, and from there through the buffers of groups 13, 4 and 11 to the
  APB group's two flip-flops.
* The APB group's AO22 ORs the second stage's output, gated by STATUS's
  address decode, into bit 3 of the read data ahead of its register.
* Metal revision bit 0 moves from its low tie to its high tie.

The delay in front of the sample is for hold. The ready input counts from the
mean clock arrival, and the sample flip-flop is clocked about 55 ps later, so
straight from the gate hold missed by 39 ps at SS and 30 ps at FF.

The gate never loads the port's own net. In release 1.4 ``m_axis_tready``
drives only its input buffer, from a ``BUFx4`` driving cell that slows by
about 2.1 ps for each femtofarad added at SS, and the flat worst path
(+6.2 ps) starts on that net. A NOR2 pin on the port net would have cost 5 to
8 ps, against about 0.85 ps per femtofarad after the buffer.

The change uses 17 spare cells:

============  ================================================================
group         cells used
============  ================================================================
20            NOR2, two buffers, four inverters and flip-flop 0 (eight cells)
19, 17        one buffer each
15            flip-flop 0
13, 4, 11     one buffer each
APB           AO22 and both flip-flops
============  ================================================================

No cell is added, removed, moved or resized, and 31 nets are rerouted. The
router put the crossing mostly on M4 and M5. The stage could not hold it to M6
and M7. With those layers given, the routing guides were on M6 and M7 but the
detailed routes still ran on M4, and the crossing in one stretch then had
11.6 ps of slack, against 22.4 ps without them. Against release 1.4's GDS the
change touches the masks of M1 to M7 and V1 to V6, 13 layers, and no base
layer.

Levels
~~~~~~

=========================  ========================  ==============================================
level                      built by                  content
=========================  ========================  ==============================================
``lane_tile_1g25sp``       ``make VARIANT=1g25sp``   release 1.4's tile, unchanged
``aerial_engine_1g25m1``   ``make VARIANT=1g25m1``   release 1.4's routed top with metal revision 1
=========================  ========================  ==============================================

Sign-off
~~~~~~~~

``make signoff VARIANT=1g25m1`` signs off the tile on release 1.4's
configuration and the top on its own, and runs the project's own checks on the
same layouts. The top's ``frozen`` check keeps the base layers of release
1.4's routed top, so a pass shows that only metal and via masks change. Its
``equiv`` and ``rtl`` checks prove the changed layout equal to the patched RTL,
with every register paired and no ``[[retimed]]`` entry. Routing, antennas,
DRC, LVS and timing in both modes at every corner are checked as for the
metal-only trials, and the crossings check covers the output-held sample from
the spine register. The ``bench`` check runs the testbench at 800 ps with the
``output_held`` run among its runs.

Among the project's own checks, the targets add the change's figures
(no cell added, removed, moved or resized, the nets rerouted, the spares used,
the crossing's slack and the mask layers changed), flat timing times the tiles
and the top together with the change in place, the paths from
``m_axis_tready`` included, and the output-held mutants show that the
bench catches a wrong STATUS ``[3]`` or metal revision. On release 1.4's
routed top, before the change is made, ``make VARIANT=1g25m1 net-survey``
reports the nets and spares that the change needs, with the edits' timing on
placement estimates.

Low-power build
---------------

Release 1.6 is release 1.2's function at the same clock, cycle for cycle at
every port of the engine, placed and routed afresh with less power. It is a
drop-in for release 1.2: the top's outline, its pins' layers, boxes and
places, and its mean ``clk`` and ``pclk`` arrivals are 1.2's, and so is the
tile's outline, so the top's floorplan stays 1.2's. The registers, ID and
REVISION are 1.2's, so software sees release 1.2. You build it with
``make VARIANT=l6lp``, which writes into ``build/l6lp/``, with release 1.2's
constraints (888.8 ps) and limits that add two goals: the tile at most
9.2 mW and the engine at most 147.0 mW at TT on the workload.

Power is measured as for 1.2. The tile runs 1.2's tile bench (the bench
without the full-scale patch, its cases and the top's units from ``rtl/``),
with only the tile's own RTL new, and the top runs 1.2's full-scale bench.
Each figure is the power of the whole workload run. Each level also reports
its power over the streaming part alone, from the first tap to the last
row's TLAST, and on the impulse (sparse) and saturation (dense) runs.

Clock gates
~~~~~~~~~~~

Each tile has 19 new clock gates beside its lane and row gates, each an
``ICGx1`` with its test enable on ``scan_en``:

==========================  =====================================  ==========
registers                   gate open in a cycle of                registers
==========================  =====================================  ==========
magnitude stage 1 to 6      reset, or a lane step that feeds the   56 to 280
(one gate a stage)          stage, or the step after the last
intensity, each lane        ``accumulate`` of that lane            32
result buffer, byte out     a copy, a send start or a next byte    200
snapshots, each lane        ``snapshot_load``                      56
==========================  =====================================  ==========

A gate closes only in a cycle in which every register behind it would load
the value it already holds, so every register holds release 1.2's value in
every cycle. A magnitude stage takes the cycle after its last lane to load
the zeros that follow, and its gate stays open in reset, which clears the
stages as the free clock did. The snapshots share a clock with nothing: their
load at the end of a source point never depends on the lane's next term, and
no enable is derived from an accumulator's sum. Each of the 96 field
accumulators stays one saturating carry-propagate add per cycle with its
clear, and the tap's latency is unchanged.

The SRAMs stay on the free-running clock. Their models charge every clock
edge whatever the enable, so a gate on their clocks would move the figure by
some 22 mW that a real memory's model could not confirm.

RTL
~~~

The change is a patch, ``eco/low_power/low_power_rtl.patch``, that make
applies after release 1.2's full-scale patch on the copy of the sources, so
``rtl/`` and 1.2's patch still build releases 1.0 to 1.2 as released. It
changes only the tile's files.

Sign-off
~~~~~~~~

Both levels are signed off on their own configurations,
``lane_tile_l6lp`` and ``aerial_engine_l6lp``, with a ``[frozen]`` table that
holds the outline, pins and pin order against release 1.2's routed level.
Among the project's own checks, the targets hold the drop-in (outlines, pins,
mean arrivals within 5 ps, the SRAM clocks) and give the streaming power
beside 1.2's, the clock-gate test fails when a new gate opens outside the
cycles its registers load, and a lock-step run of 1.2's and 1.6's RTL on all
twelve bench runs compares every output port in every cycle.

Derivative with 256x256 memories
--------------------------------

Release 1.7 is release 1.6 for a chip whose memory set offers this depth only
as 256x256 single-port instances. The engine's eight SRAMs become three
``fakeram7_256x256``: two for the kernel store and one for the mask ring. The
bits are the same (131,072 and 65,536). The tile, the registers, ID and
REVISION are release 1.6's, and so 1.2's, and the top keeps release 1.2's
outline, pins and mean clock arrivals, so the engine keeps its place in the
chip. You build it with ``make VARIANT=l6wm``, which writes the top into
``build/l6wm/`` over release 1.6's tile from ``make VARIANT=l6lp``, with
release 1.2's constraints (888.8 ps). The change is a patch,
``eco/wide_memory/wide_memory_rtl.patch``, applied after the full-scale and
low-power patches.

Memory maps
~~~~~~~~~~~

==============  ========  ===================================  ================================
memory          macros    address                              word
==============  ========  ===================================  ================================
kernel store    2         tap n of point s in macro s/8, at    eight taps, tap n in 32-bit
                          address 32 (s mod 8) + n/8           field n mod 8, real part low
mask ring       1         row slot r at address 2r             samples 0 to 31, sample i in
                          (samples 0 to 31) and 2r + 1         byte i mod 32
                          (samples 32 to 63)
==============  ========  ===================================  ================================

The tap feeder reads one kernel word every eighth tap, and each macro
registers its read data beside its pins, as in release 1.6.

Writes
~~~~~~

The macro has no write mask, so a 128-bit beat cannot be written alone. The
stream input holds the first beat of each pair and writes the 256-bit word,
held beat in the low half, with the second: one write for every two beats.
The pairs are tap beats 0 and 1, 2 and 3 and so on of a kernel packet (512
writes for its 1,024 tap beats, the two weight beats going to registers) and
beats 0 and 1, 2 and 3 of each job row (two writes a row). A packet that ends
after the first beat of a pair leaves that word unwritten. Nothing reads it:
a kernel packet of the wrong length leaves the kernel set invalid, so no job
starts on it, and a job row that never completed is never counted as written,
so no window holds it. Stream writes go first at the mask ring's port, which
is then free at least every other cycle while a job streams in.

Window loads
~~~~~~~~~~~~

A window load sends 16 rows of 8 tiles of 6 beats (768 beats). Each beat
takes one read, of the word that holds its first sample. A beat whose samples
straddle samples 31 and 32 needs both words of the row: its first read takes
the low word, whose top three bytes the feeder keeps, and its second read the
high word, with which the beat is sent. At six lanes that is tile 3's beat 3
and tile 5's beat 0 in each row, so a load makes exactly 800 reads. Tile 7's
beat 5 reaches past sample 63, and its samples beyond are never used by a
lane.

Timing of a job
~~~~~~~~~~~~~~~

Results equal release 1.6's on every transaction: every output beat's data
and TLAST, and every APB read taken while the engine is quiet. They do not
come in the same cycles. The 16th row is written two ``clk`` cycles after its
last beat is taken at ``s_axis``. With the engine free when a job's 16th row is
written, its first pass starts exactly 808 cycles later with the stream idle
(800 reads, one cycle to start the load and seven to the first tap), and
808 + W cycles later when the stream writes W words during the load, so at
most 1,608 cycles at the full stream rate. Release 1.6 loads the same window
in 768 cycles with the stream idle. With the output never held and the job's
last row written before its first pass, its last output row (TLAST) comes
exactly 808 + W + 4,096 (R - 16) + 4,352 cycles after its 16th row is
written, for a job of R rows, and so at most that long after its last row
(5,160 cycles for 16 rows with the stream idle). A job that
waits behind another starts when that job's passes leave the window free.

Power
~~~~~

The limits state 12 mW for each ``fakeram7_256x256`` for the drop analysis,
twice the 256x128's 6 mW for twice the columns at the same depth. That is an
estimate between a straight-line fit on word width (10 mW) and the 256x64's
rate per bit (16 mW), so the chip's grid should treat it as an assumption.
The kit's Liberty charges each macro the same energy on every clock edge
whatever its size, so three macros in place of eight lower the engine's
figure by about 19 mW (15 mW of Liberty charge and 4 mW of stated power)
that says nothing of a real memory. The engine's goal stays at most 147.0 mW.
