Aerial-image engine interface
=============================

This description gives every port and register of the two levels, the
layout of every beat, and the outcome wherever two requests meet on one
address or resource. Times are in cycles of the port's clock. A cycle in which
a signal is "high" means the value seen at the rising edge that ends it.

Top level ports
---------------

============================  =====  ======  ===================================================
port                          dir    clock   function
============================  =====  ======  ===================================================
``clk``                       in             core clock, 1.125 GHz
``rst_n``                     in     async   core reset, active low
``pclk``                      in             APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                   in     async   APB reset, active low
``s_axis_tdata[127:0]``       in     clk     input beat
``s_axis_tvalid``             in     clk     input beat valid
``s_axis_tlast``              in     clk     last beat of a packet
``s_axis_tready``             out    clk     input beat taken when high with ``s_axis_tvalid``
``m_axis_tdata[127:0]``       out    clk     output beat, four intensities
``m_axis_tvalid``             out    clk     output beat valid
``m_axis_tlast``              out    clk     last beat of an output row
``m_axis_tready``             in     clk     output beat taken when high with ``m_axis_tvalid``
``apb_psel``                  in     pclk    APB select
``apb_penable``               in     pclk    APB access phase
``apb_pwrite``                in     pclk    write when high
``apb_paddr[11:0]``           in     pclk    byte address
``apb_pwdata[31:0]``          in     pclk    write data
``apb_prdata[31:0]``          out    pclk    read data, valid with ``apb_pready``
``apb_pready``                out    pclk    ends the access phase
``apb_pslverr``               out    pclk    error, valid with ``apb_pready``
``scan_en``                   in             scan shift enable, 0 in mission mode
``scan_in[8:0]``              in             scan chain inputs, chains 0 to 7 on ``clk``, 8 on ``pclk``
``scan_out[8:0]``             out            scan chain outputs
============================  =====  ======  ===================================================

Both streams follow AXI4-Stream: a beat moves in a cycle with valid and ready
both high, and an output beat that is offered stays unchanged until taken.

Input beats
~~~~~~~~~~~

Header beat:

=============  =================================================================
bits           field
=============  =================================================================
``[31:8]``     signature, ``24'h414947``
``[7:0]``      packet type: ``8'h4B`` kernel, ``8'h4A`` job
``[47:32]``    job: row count ``R``, unsigned; kernel: ignored
``[127:48]``   ignored
=============  =================================================================

Kernel packet, after its header (1027 beats with the header):

==============  ==============================================================
beat            content
==============  ==============================================================
1 and 2         weights: ``w_s`` for ``s = 8 (beat - 1) + q`` in bits ``[16 q + 15 : 16 q]``
3 to 1026       stored taps: beat ``3 + b`` holds taps ``n = 4 (b mod 64) + f``
                of point ``s = b / 64``, ``f = 0`` to 3, in bits ``[32 f + 31 : 32 f]``,
                real part in ``[32 f + 15 : 32 f]`` and imaginary part above it
==============  ==============================================================

The stored tap ``K_s(i, j)`` with ``n = 16 i + j`` must be the pupil kernel's
``h_s(15 - i, 15 - j)`` (see the specification, Function). TLAST must be on
beat 1027 and no other.

Job packet, after its header: row ``r`` of the job takes beats ``1 + 4 r`` to
``4 + 4 r``. Beat ``q`` of a row (0 to 3) holds samples ``c = 16 q + e``,
``e = 0`` to 15, in bits ``[8 e + 7 : 8 e]``, as two's complement. TLAST must be on
beat ``4 R``. Bits of a header marked ignored may hold anything.

Output beats
~~~~~~~~~~~~

An output row has ``2 LANES`` beats. Beat ``b`` holds the intensities of pixels
``x = 4 b + f``, ``f = 0`` to 3, in bits ``[32 f + 31 : 32 f]``, unsigned. TLAST is on
the row's last beat. Rows leave in order. ``m_axis_tdata`` is undefined while
``m_axis_tvalid`` is low.

APB registers
-------------

Accesses take two cycles (setup and access phase) with no wait state, except as
noted under Outcomes. Addresses are byte addresses. An address whose two low
bits are not zero, or that is not listed, gives ``apb_pslverr`` and reads 0. A
write to a read-only register gives ``apb_pslverr`` and changes nothing.

=========  ==========  ====  ==============================================================
address    name        type  fields
=========  ==========  ====  ==============================================================
``0x000``  ID          RO    ``[31:8]`` ``24'h414947``, ``[7:4]`` map version (from release
                             1.4), ``[3:0]`` LANES
``0x004``  CONTROL     RW    ``[0]`` ENABLE, reset 0; other bits read 0
``0x008``  STATUS      RO    ``[0]`` JOB_ACTIVE, ``[1]`` KERNEL_VALID, ``[2]`` CORE_READY,
                             ``[3]`` OUTPUT_HELD (from release 1.5)
``0x00C``  ERROR       W1C   ``[0]`` HEADER, ``[1]`` JOB_ROWS, ``[2]`` JOB_SHORT,
                             ``[3]`` JOB_LONG, ``[4]`` KERNEL_LENGTH, ``[5]`` NO_KERNEL,
                             ``[6]`` FULL_SCALE (from release 1.2)
``0x010``  ROWS_DONE   RO    output rows sent (TLAST beats taken), modulo 2^32
``0x014``  JOBS_DONE   RO    jobs whose last pass has been issued, modulo 2^32
``0x018``  REVISION    RO    ``[7:0]`` metal revision, ``[15:8]`` base revision, ``[31:16]``
                             0 (from release 1.4)
=========  ==========  ====  ==============================================================

JOB_ACTIVE is high while a job is outstanding. KERNEL_VALID is high while a
complete kernel set is loaded. CORE_READY is high while the core is out of
reset. OUTPUT_HELD is a sample of ``m_axis_tvalid & ~m_axis_tready`` from one
recent ``clk`` cycle, so it is 1 when a beat was offered and not taken in that
cycle. It can change in every core cycle, so read it a few times. The error
flags are defined in the specification, Errors, and OUTPUT_HELD in its section
Output-held status.

ID's ``[7:4]`` holds the register map's version, 1 from release 1.4. Releases
1.0 to 1.3 hold LANES in ``[7:0]``, and because LANES is at most 6 their map
version reads 0. The table below gives ID and REVISION for each release.

REVISION is new in release 1.4. The base revision changes with the base
layers and the metal revision with a change in the metal and via layers alone
(see the specification, Spare cells and revision register). Releases 1.0 to
1.3 do not list ``0x018``, so a read there gives ``apb_pslverr`` and 0, like
any address that is not listed. Read REVISION only when the map version is 1
or more. The map version changes only with the base layers, so release 1.5
keeps ID at map version 1. On base revision 1, STATUS ``[3]`` is present when
the metal revision is 1 or more.

=======  ==================  ==================  =====================
release  ID                  REVISION            STATUS ``[3]``
=======  ==================  ==================  =====================
1.0      ``32'h41494704``    not listed          reads 0
1.1      ``32'h41494706``    not listed          reads 0
1.2      ``32'h41494706``    not listed          reads 0
1.3      ``32'h41494706``    not listed          reads 0
1.4      ``32'h41494716``    ``32'h00000100``    reads 0
1.5      ``32'h41494716``    ``32'h00000101``    OUTPUT_HELD
1.6      ``32'h41494706``    not listed          reads 0
1.7      ``32'h41494706``    not listed          reads 0
=======  ==================  ==================  =====================

A write to ERROR takes bits ``[5:0]`` of ``apb_pwdata`` in releases 1.0 and
1.1, and bits ``[6:0]`` from release 1.2 on. Writing 1 to a flag's bit clears the
flag, and writing 0 leaves it. Bits above the last flag read 0 and ignore
writes, so bit 6 reads 0 in releases 1.0 and 1.1. FULL_SCALE is cleared
through the same request and handshake as the other flags.

ERROR, STATUS and the counts are core state, reset by ``rst_n``, and read
through synchronisers. OUTPUT_HELD has no reset and follows the output stream
instead (see Outcomes). A change in the core reaches the registers within four
``pclk`` cycles. CONTROL is in the APB domain and reset by ``presetn``. ID and
REVISION are constants with no reset. They read the same during a core reset,
in the first access after either reset and while the streams run, with no wait
state except those of the first access after an APB reset (see Outcomes).

Tile ports
----------

Every tile port is registered at the pin, inputs and outputs, with no logic
between the pin and the flip-flop. All are in the ``clk`` domain.

=======================  =====  ====================================================================
port                     dir    function
=======================  =====  ====================================================================
``clk``                  in     core clock
``rst_n``                in     reset, active low, synchronous; driven by a register in the top
``tap_valid``            in     a tap is on the tap bus
``tap_re[15:0]``         in     real part of the stored tap
``tap_im[15:0]``         in     imaginary part of the stored tap
``tap_index[7:0]``       in     tap index ``n``
``tap_point[3:0]``       in     source point ``s``
``tap_weight[15:0]``     in     weight ``w_s`` of the tap's point
``tap_accept``           out    the tile can take a new pass
``win_valid``            in     a window beat for this tile (one wire for each tile)
``win_row[3:0]``         in     window row ``i`` of the beat
``win_beat[2:0]``        in     beat ``b`` within the row
``win_data[31:0]``       in     samples ``4 b`` to ``4 b + 3`` of the tile's slice, sample ``4 b`` in ``[7:0]``
``win_last``             in     last beat of the window
``res_full``             out    the result buffer holds a pass
``res_request``          in     send the result buffer
``res_valid``            out    a result byte is on ``res_data``
``res_data[7:0]``        out    result byte
``res_last``             out    last byte of the pass
``scan_en``              in     scan shift enable
``scan_in[3:0]``         in     scan chain inputs
``scan_out[3:0]``        out    scan chain outputs
=======================  =====  ====================================================================

Taps
~~~~

A pass is 4096 taps on consecutive cycles, point 0 to 15 and index 0 to 255
within each point, with ``tap_valid`` high throughout. The top starts a pass
only after it has seen ``tap_accept`` high from every tile, and between passes
``tap_valid`` is low or the next pass follows at once. ``tap_weight`` holds
``w_s`` for every tap of point ``s``.

Window
~~~~~~

The slice of tile ``t`` is mask columns ``LANES t`` to ``LANES t + LANES + 14``
of one row, ``LANES + 15`` samples, sent as ``ceil((LANES + 15) / 4)`` beats. Samples
past the slice's end in the last beat are ignored. The top sends rows 0 to 15 in
order, beats in order within a row, with ``win_last`` on the final beat, and
may leave gaps between beats. Window row ``i`` of pass ``y`` is mask row ``y + i``.

The first window beat after a pass starts must reach the pin at least one
cycle after the first tap of that pass (point 0, index 0) reached it. The beat
is then written to the new shadow buffer.

Results
~~~~~~~

``res_full`` rises when a pass's intensities have been copied to the result
buffer, at a fixed number of cycles after the last tap of the pass reached the
pin, and at most 32 cycles after it when the buffer was empty.

If ``res_request`` is high in cycle ``c`` while ``res_full`` is high and no
transfer is in progress, the tile sends ``4 LANES`` bytes in cycles ``c + 2``
to ``c + 1 + 4 LANES``, with ``res_valid`` high: intensity of lane 0 first,
low byte first, and ``res_last`` with the final byte. ``res_full`` is low from
the cycle after ``res_last``. A request at any other time is ignored.

``tap_accept`` is low from the second cycle after the first tap of a pass
reached the pin until ``win_last`` of the next window has been taken, and
whenever the result buffer is full or a copy waits.

Outcomes where requests meet
----------------------------

===================================================  ==============================================================
case                                                 outcome
===================================================  ==============================================================
kernel store written while read                      cannot happen: a kernel header waits until no job is
                                                     outstanding
ring write and window read on one SRAM               the write goes first, the read follows in a later cycle
ring full                                            the beat that would start a new row waits in the skid
                                                     buffer, and ``s_axis_tready`` falls once the buffer is full,
                                                     until a window has been sent and rows freed
header waiting                                       held in the skid buffer, which takes at most one more
                                                     beat, then ``s_axis_tready`` is low until the header is
                                                     taken
job header with no valid kernel set                  dropped to TLAST, NO_KERNEL set, the next header is read
kernel packet during a job                           its header waits until the outstanding jobs have issued
                                                     their last tap; jobs behind it use the new set
enable cleared during a packet                       the packet and every accepted job finish; the next header
                                                     waits
APB access during a core reset                       completes with no wait state; STATUS reads CORE_READY 0,
                                                     ERROR and the counts read 0 once the reset has reached them
APB access during an APB reset                       ``apb_pready`` is low from the second rising edge of
                                                     ``pclk`` after ``presetn`` is sampled low, so no access
                                                     completes
write to ERROR while the previous clear is pending   wait states until the previous clear has been applied
ERROR write while the registers show CORE_READY 0    completes with no wait state and clears nothing, so after a
(during a core reset and up to four ``pclk`` cycles  core reset clear ERROR once STATUS reads CORE_READY 1
after it ends)
flag set and cleared in the same core cycle          the set wins, and the flag stays 1. In release 1.2 this
                                                     includes a full-scale beat taken in the cycle of the clear
ERROR write while CORE_READY reads 1, followed by a   the write ends only after the core has cleared the flags,
read                                                 so the read shows the clear, except for a flag set again
                                                     in or after the cycle of the clear. An ERROR write has four
                                                     wait states with both clocks at their frequencies, more
                                                     only while the previous clear is pending
count read while a core reset starts                 may return a value mixing the old count and 0, for at most
                                                     two ``pclk`` cycles; then 0
first beat after a core reset                        ``s_axis_tready`` rises between the 3rd and the 6th rising
                                                     edge of ``clk`` after ``rst_n`` is sampled high; the first
                                                     beat taken is a header
first APB access after an APB reset                  an access whose setup phase is in the first cycle after
                                                     ``presetn`` is sampled high gets wait states until the
                                                     domain leaves reset, at most 4 cycles, then completes
output during a core reset                           ``m_axis_tvalid`` and ``s_axis_tready`` are low from the
                                                     third rising edge of ``clk`` after ``rst_n`` is sampled
                                                     low; a cut row has no TLAST
OUTPUT_HELD during a core reset (1.5)                the first of its two core registers reads 0 from the fourth
                                                     rising edge of ``clk`` after ``rst_n`` is sampled low, and
                                                     the second from the fifth. STATUS ``[3]`` reads 0 within
                                                     four ``pclk`` cycles after that
first APB access after a core reset (1.5)            STATUS ``[3]`` reads 0 when the access comes four ``pclk``
                                                     cycles or more after that fifth edge, and it stays 0 until
                                                     a beat is again offered and not taken
OUTPUT_HELD during an APB reset alone (1.5)          the core registers and the synchroniser keep sampling,
                                                     since none of them has a reset
first APB access after an APB reset alone (1.5)      STATUS ``[3]`` reads its true value, with the wait states of
                                                     any first access after an APB reset
OUTPUT_HELD after power-up or a scan test (1.5)      may read 1 until ``clk`` and ``pclk`` have run a few cycles
                                                     with the output stream idle
result request while a transfer runs                 ignored
window beat in the cycle of the first tap            forbidden to the top (see Window)
===================================================  ==============================================================

Edges are counted after the edge that samples the reset pin, and a port
changes at the edge named, so a transfer can still take place at it.
