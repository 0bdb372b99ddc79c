..
   ===========================================================================
   interface.rst : ports, formats and registers of the cluster
   ===========================================================================

=====================================
Gometra-VDEC interface specification
=====================================

1 Overview
==========

The cluster (``vdec_cluster``) takes packed repeated fields of serialized
records on a 512-bit AXI4-Stream input and returns decoded 64-bit tensor
values, eight to a row, on a 512-bit AXI4-Stream output. Four lane
partitions (``vdec_lane``, instances ``u_lane0`` to ``u_lane3``) decode one
list each at a time. Configuration and status travel on a 32-bit daisy-chained
register ring in its own clock domain.

All data ports are sampled on the rising edge of ``clk``. The ring ports are
sampled on the rising edge of ``ring_clk``. Every output of both levels comes
straight from a register, and every input is registered before any logic uses
it, with three exceptions. ``m_axis_tready`` drives only the load enables of
the output register, its read pointer and the ``STALLS`` count, because at
full rate it cannot wait a cycle. ``s_axis_tvalid`` and ``s_axis_tdest`` reach the ``s_axis_tready``
register through a few gates, because that register is raised only for a
cycle in which the beat then accepted can leave the input register. The ring node decodes each frame on its way from ``ring_in_data`` into
the ``ring_out`` registers, which gives the one cycle of latency of section 5.1.

Sizes that verification needs are fixed in the package ``vdec_pkg`` and listed
below.

=========================  =======  ===========================================
Name                       Value    Meaning
=========================  =======  ===========================================
``VALUES_PER_CYCLE``       6        varints a lane decodes per cycle (3 to 6)
``SKID_ENTRIES``           64       16-byte beats in a lane's input buffer
``DESC_PER_LANE``          32       descriptors queued per lane in the top
``RING_VALUES``            1024     values held by a lane's four banks
``WRITER_FIFO_VALUES``     8        values ahead of a lane's bank writer
``DRAIN_PAIR_CREDITS``     8        value pairs a drain engine can accept
``DRAIN_END_CREDITS``      4        segment-end records a drain engine can hold
``MAX_VARINT_BYTES``       10       longest legal varint
=========================  =======  ===========================================

2 Top-level ports
=================

The top ports are listed by interface in the table below.

=========================  =====  =====  ========================================
Port                       Dir    Clock  Function
=========================  =====  =====  ========================================
``clk``                    in            core clock, 1.125 GHz (1.0625 GHz up to release 1.2.1)
``rst_n``                  in     async  core reset, active low
``s_axis_tdata[511:0]``    in     clk    input bytes, byte i on bits 8i+7..8i
``s_axis_tkeep[63:0]``     in     clk    valid bytes of the beat
``s_axis_tdest[1:0]``      in     clk    lane of the beat
``s_axis_tuser[64:0]``     in     clk    bit 64: descriptor present; 63..0 descriptor
``s_axis_tlast``           in     clk    last beat of a segment
``s_axis_tvalid``          in     clk    beat valid
``s_axis_tready``          out    clk    beat accepted when valid and ready
``m_axis_tdata[511:0]``    out    clk    eight values, value i on bits 64i+63..64i
``m_axis_tkeep[63:0]``     out    clk    eight bytes set for each valid value
``m_axis_tuser[31:0]``     out    clk    31..16 tensor, 15..0 row number
``m_axis_tlast``           out    clk    last row of a list
``m_axis_tvalid``          out    clk    row valid
``m_axis_tready``          in     clk    row taken when valid and ready
``ring_clk``               in            ring clock, 250 MHz, asynchronous to clk
``ring_rst_n``             in     async  ring reset, active low
``ring_in_valid``          in     ring   frame valid
``ring_in_data[31:0]``     in     ring   frame
``ring_out_valid``         out    ring   frame valid
``ring_out_data[31:0]``    out    ring   frame
``scan_en``                in            scan shift enable, 0 in functional mode
``scan_in[20:0]``          in            scan chain inputs
``scan_out[20:0]``         out           scan chain outputs
=========================  =====  =====  ========================================

Both streams follow AXI4-Stream: a transfer happens on each edge where
``tvalid`` and ``tready`` are both 1, and a source holds its payload and
``tvalid`` until the transfer. ``s_axis_tready`` is a register output, so it
never depends on the current beat.

Scan chains 0 to 15 run through the lanes (lane k, chain j on index 4k + j),
chains 16 to 19 through the top's ``clk`` registers and chain 20 through its
``ring_clk`` registers. In the RTL ``scan_out`` is tied low and ``scan_in``
is unread. The chains are stitched after placement. ``scan_out[15:0]`` reads
0 while ``scan_en`` is 0, since the lanes' chains pass through gates opened
by ``scan_en``; ``scan_out[20:16]`` carry the top's last chain flops in
either mode.

3 Input stream
==============

3.1 Segments and lists
----------------------

The record reader sends each packed field as a list, cut into segments. A
segment is a run of beats to one lane. Its first beat carries the segment's
descriptor on ``s_axis_tuser[63:0]`` with ``s_axis_tuser[64]`` set, and its
last beat has ``s_axis_tlast`` set (a one-beat segment has both). Every beat
but the last is full (``tkeep`` all ones). The last beat holds bytes 0 to
n - 1 with n from 1 to 64, so its ``tkeep`` is contiguous from byte 0. A beat
with ``tkeep`` all zero is outside these rules.

The beats of different lanes may be interleaved in any order, but each lane's
beats arrive in order. A lane decodes one list at a time: a list begins with a
segment whose restart flag is set and ends with a segment whose final flag is
set, and every segment in between goes to the same lane with restart clear. One
segment may carry both flags. A restart segment on a lane whose list has no
final segment yet is outside these rules. The lane then drops any unfinished
varint without counting an error, and the drain starts the new tensor and row
numbers but fills the partly assembled row of the old list with the new
list's values. Kind, fixed width and tensor must be the same in
every segment of a list. The lane takes them from each segment's descriptor,
and the drain takes the tensor from the restart segment. Lists open at the
same time on different lanes must have different tensors.

A varint may continue from one segment into the next segment of its list.
It belongs to the segment that holds its last byte. A fixed-width segment
holds a whole number of values, so fixed-width values never cross a 16-byte
lane beat.

Each segment starts a new 64-byte beat, so a short or partly filled last beat
costs a full cycle of input. A stream whose segments are whole beats runs at
64 bytes a cycle.

3.2 Descriptor
--------------

The descriptor fields are listed below. Reserved bits are ignored.

===========  ================  ===============================================
Bits         Field             Meaning
===========  ================  ===============================================
15..0        ``byte_length``   bytes in the segment, 1 to 65,535
17..16       ``kind``          0 int64, 1 zigzag sint64, 2 zigzag delta, 3 fixed
18           ``restart``       first segment of a list
19           ``final``         last segment of a list
20           ``fixed_width``   kind 3 only: 0 eight bytes, 1 four bytes
31..21       reserved
47..32       ``tensor``        tensor number, sent on ``m_axis_tuser[31:16]``
63..48       reserved
===========  ================  ===============================================

The beats, not ``byte_length``, mark where a segment ends. A segment whose
beats hold a different number of bytes than ``byte_length`` is decoded as sent
and counted once in the lane's error count. Each cause counts one error, also
in one segment.

3.3 Decoding
------------

A varint is a run of bytes whose bit 7 is set, ended by a byte whose bit 7 is
clear (the terminator). Its value is the 7-bit groups joined with the first
byte least significant, and bits above 63 are dropped. The value written to the
tensor depends on the kind.

======  ================  ===================================================
Kind    Name              Value written
======  ================  ===================================================
0       int64             the varint
1       zigzag sint64     (v >> 1) xor -(v and 1)
2       zigzag delta      base + zigzag(v), which also becomes the new base
3       fixed             the little-endian word, a four-byte word zero-extended
======  ================  ===================================================

The running base of a lane is 0 at a restart segment and carries from segment
to segment of a list. Sums wrap modulo 2^64.

A varint of more bytes than the configured limit (``LIMIT``, at most 10) is
malformed. Its bytes up to and including the next terminator are dropped, no
value is written, the base does not change and the lane's error count rises by
one. A final segment that ends inside a varint drops that varint and counts
one error, also when the varint is already longer than the limit, because a
length error is counted only at a terminator. In a kind 3 segment, trailing bytes that do not fill a word are
dropped and counted as one error.

4 Output stream
===============

Each row holds up to eight consecutive values of one list. Row n of a list
holds its values 8n to 8n + 7, and ``m_axis_tuser[15:0]`` is n (modulo
65,536). A row is full except the last row of a list, which holds the
remaining one to seven values in value positions 0 upward and has ``tkeep``
set only for them. ``m_axis_tlast`` is set on the last row of each list. A
list whose values end exactly on a full row gets ``tlast`` on that row. A list
with no values at all gives one row, row 0, with ``tkeep`` all zero and
``tlast`` set.

The rows of one list leave in order, and the rows of one lane leave in the
order of its lists. The order between rows of different lanes is free. Output
backpressure stalls the drain, then the lanes, then the input, and loses
nothing.

From release 1.3 each row reaches ``m_axis`` one ``clk`` cycle later than in
release 1.2.1, because a complete row is registered once more before the
tensor banks (Specification, section 15.2). The rows, their order and the
full-load rate are unchanged. No port promises a latency, and the chip's
logic should wait on ``m_axis_tvalid`` as before.

5 Register ring
===============

5.1 Frames
----------

The cluster is one node of a daisy chain. A frame on ``ring_in_data`` with
``ring_in_valid`` set leaves on ``ring_out_data`` one ``ring_clk`` cycle later,
changed as described below. A cycle without ``ring_in_valid`` gives a cycle
without ``ring_out_valid``.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
31..30     ``op``      0 response, 1 read, 2 write, 3 apply
29..24     ``hops``    nodes still to pass before the addressed one
23..16     ``addr``    register address
15..0      ``data``    write data, or the read value in a response
=========  ==========  ======================================================

A node passes a response unchanged. A request with ``hops`` above zero leaves
with ``hops`` one lower. A request with ``hops`` of zero is for this node: it
is carried out, and leaves as a response with ``hops`` 0 and the same
``addr``, and with ``data`` set to the register's value after the request
(read and write), or to 1 (apply).

An apply starts a copy of the configuration registers into the core and a copy
of the core's status back into the status registers (section 5.3). An apply
sampled one to nine ``ring_clk`` edges after the one that started a copy is
merged with it, and a later one starts a new copy. The window is that of RTL
simulation with ideal clocks. When synchronizers take a cycle more it can end
as late as the twelfth edge. An apply made during a core reset is merged with
the post-reset copy.

5.2 Registers
-------------

The registers are 16 bits wide. Addresses not listed read as zero and ignore
writes, and writes to status registers are ignored.

=========  ============  =====  ========  ==========================================
Address    Name          Type   Reset     Function
=========  ============  =====  ========  ==========================================
0x00       ``CTRL``      rw     0x0001    bit 0: input enabled
0x01       ``LIMIT``     rw     0x000A    bits 3..0: longest varint, 1 to 10
0x10+k     ``VALUES_k``  ro     0         values written by lane k, modulo 65,536
0x14+k     ``ERRORS_k``  ro     0         errors of lane k, held at 65,535
0x18+k     ``DROPS_k``   ro     0         beats of lane k dropped after a core reset,
                                          held at 65,535
0x1C       ``COPIES``    ro     0         copies since the core reset, this one included,
                                          modulo 65,536
0x1D       ``STALLS``    ro     0         ``clk`` cycles with ``m_axis_tvalid`` high and
                                          ``m_axis_tready`` low since the core reset,
                                          held at 65,535 (release 1.2.1)
=========  ============  =====  ========  ==========================================

Only the bits named are stored, and the other bits read as zero. A write
response returns the stored value. A ``LIMIT`` of 0 or above 10 acts as 10. A
``LIMIT`` that lands while lists are in flight applies in each lane from one
point of its byte stream on. With ``CTRL`` bit 0 clear in the core's copy,
``s_axis_tready`` stays low. Status registers show the core's counts in the
snapshot of the last copy. A read sampled at the edge at which a copy's status
lands returns the earlier value. The snapshot counts the copy that carries
it, so the first ``COPIES`` read after the post-reset copy gives 1. A lane
counts a value in ``VALUES_k`` when it enters the lane's writer FIFO and an
error in ``ERRORS_k`` when the malformed varint is found, so both counts can
run a few cycles ahead of the values that leave on ``m_axis``.

``STALLS`` counts a cycle at the rising ``clk`` edge that samples
``m_axis_tvalid`` high and ``m_axis_tready`` low. The core takes a copy's
snapshot at one ``clk`` edge, and the snapshot holds exactly the stall cycles
sampled at earlier edges. For a copy started by an apply, the snapshot edge is
the second, third or fourth ``clk`` edge after the ``ring_clk`` edge that
raises the apply's response on ``ring_out_valid``. Which one it is depends on
the clock insertion delays and on the synchronizer. In RTL simulation, with
ideal clocks, it is the third. An apply that is merged with a copy already
pending or in progress takes no snapshot of its own. ``STALLS`` and
``COPIES`` of one copy change at the same ``ring_clk`` edge, so ``COPIES``
shows which copy a ``STALLS`` value comes from. A stall sampled at the
snapshot edge or later is carried by the next copy, unless a core reset comes
first and clears the count. The post-reset copy gives 0, because no input beat
is accepted before it lands, so ``m_axis_tvalid`` stays low.

Once ``STALLS`` reaches 65,535 it holds that value, as ``ERRORS_k`` and
``DROPS_k`` do, and every later snapshot gives 65,535 until a core reset
clears the count.

The behaviour of ``STALLS`` in each release is given below.

=============  ==============================================================
Release        ``STALLS`` at 0x1D
=============  ==============================================================
1.0            reads 0
1.1 and 1.2    counts modulo 65,536, so it wraps to 0 after 65,536 stalls
               (61.7 us of stalls at 1.0625 GHz)
1.2.1, 1.3     holds at 65,535 until a core reset
=============  ==============================================================

5.3 Copy between the domains
----------------------------

The copy is a four-phase handshake. The core raises a request when an apply is
pending, or once after a core reset. The ring side takes the configuration
when it sees the request, clears the pending apply, and raises its acknowledge
three ``ring_clk`` cycles later. While the acknowledge is high the ring side
holds the configuration it sends, and the core holds the status snapshot it
sends. Each side takes the other's words when it sees the other's signal
through a two-flop synchronizer. The core then drops its request, and the ring
side drops its acknowledge. The core's copy lands when it sees the
acknowledge fall.

The ring side takes the configuration at the ``ring_clk`` edge before the one
at which that copy's status lands, so a write sampled at that edge or later
goes with the next copy. An apply merged with a copy does not carry a write
sampled after that copy took the configuration. Such a write needs an apply
after the merge window.

The times of a copy started by an apply are listed below, counted from the
``ring_clk`` edge that raises the apply's response. The first column is that
of RTL simulation with ideal clocks (``clk`` 0.888 ns, ``ring_clk`` 4.0 ns).
The second is derived from the RTL for the case in which each synchronizer on
the way takes one cycle more.

==================================  =========================  ==========================
Event                               Ideal clocks               Synchronizers a cycle late
==================================  =========================  ==========================
Core takes the snapshot             third ``clk`` edge         fourth ``clk`` edge
Ring side takes the configuration   third ``ring_clk`` edge    fifth ``ring_clk`` edge
Status lands in the registers       fourth ``ring_clk`` edge   sixth ``ring_clk`` edge
Core's copy lands                   9.4 to 9.7 ``ring_clk``    within 13 ``ring_clk``
                                    cycles                     cycles
Last apply merged with the copy     ninth ``ring_clk`` edge    twelfth ``ring_clk`` edge
==================================  =========================  ==========================

A core reset can cut a copy in any phase, and the ring side can still take or
answer the request made before it. The core therefore leaves its reset with a
second signal, ``copy_abandon``, raised. While the ring side sees it, the ring
side holds its part of the copy idle with the acknowledge low, takes no
configuration and keeps an apply pending, and it echoes the signal back as
``abandon_acknowledge``. The core drops ``copy_abandon`` when it sees the echo
and raises its post-reset request only after it has seen the echo fall. Every
acknowledge that the core takes after a reset therefore answers a request made
since that reset, and the post-reset copy carries the ring registers as they
stand after the reset and the core's own post-reset snapshot. A copy cut by
the reset may already have moved its status into the status registers, which
the post-reset copy then replaces.

6 Resets
========

Both resets are asynchronous inputs. Each is synchronized in its own domain by
two flops and then acts synchronously, so it needs its clock running. Each
must be held low for at least eight cycles of its clock.

6.1 Core reset alone
--------------------

``rst_n`` clears every ``clk`` register of the top and the lanes. Beats and
values in flight are lost. ``s_axis_tready`` and ``m_axis_tvalid`` fall at the
third ``clk`` edge that samples ``rst_n`` low, and a beat accepted up to that
edge is lost. After the reset, the core requests one copy of the ring
registers as they stand, and ``s_axis_tready`` stays low until that copy lands
in the core, after its status has reached the ring's registers.
``s_axis_tready`` rises at the second ``clk`` edge after the landing.

Each lane then drops its input beats until one carries a descriptor with the
restart flag set. Dropped beats are accepted on ``s_axis`` and counted in
``DROPS_k``. A dropped beat is counted at the ``clk`` edge after the one that
accepts it. The record reader must then send every list that was cut by the
reset again from its start. A ring write made during a core reset is kept and
reaches the core with the post-reset copy.

The times of the post-reset copy lie within the bounds listed below, counted
from the third ``clk`` edge that samples ``rst_n`` high. They are bounds of
the design with ideal clocks, ``clk`` at 0.888 ns and ``ring_clk`` at any
period from 3.84 to 4.16 ns and at any phase, after a reset of eight cycles
or more. The first column is that of the RTL. The second is that of the RTL
with a third flop in each handshake synchronizer, the synchronizers of the
configuration and status words left as they are.

===============================  ===========================  ===========================
Event                            Ideal clocks                 Synchronizers a cycle late
===============================  ===========================  ===========================
Status lands in the registers    7th to 10th ``ring_clk``     10th to 13th ``ring_clk``
                                 edge                         edge
Core's copy lands                11.8 to 15.0 ``ring_clk``    16.2 to 19.2 ``ring_clk``
                                 cycles, at the 52nd to       cycles, at the 71st to
                                 69th ``clk`` edge            89th ``clk`` edge
===============================  ===========================  ===========================

The table holds whatever the gap between two resets, but for one case. A
reset that begins after only 3 to 12 ``clk`` edges have sampled ``rst_n``
high since the previous one (4 to 21 with the third flops) can take the ring
side's echo of the previous reset's ``copy_abandon`` for its own, and its
copy is then shorter. Its status can land from the 5th ``ring_clk`` edge and
its copy from 9.5 ``ring_clk`` cycles (the 6th edge and 12.6 cycles with the
third flops), still after the status. The table's upper bounds hold for it.

6.2 Ring reset alone
--------------------

``ring_rst_n`` returns the configuration registers to their reset values and
clears the status registers and any pending apply. ``ring_out_valid`` falls at
the third ``ring_clk`` edge that samples ``ring_rst_n`` low, and a frame in the
node is lost. The core keeps its copy of the configuration until the next
apply. A copy in progress when the ring reset comes ends without changing the
core's copy or its ``COPIES`` count. If that copy was the core's post-reset
copy, the core asks again and receives the reset values.

6.3 First cycle after a reset
-----------------------------

A ring frame presented in the first ``ring_clk`` cycle after the ring
synchronizer releases (the frame sampled at the third ``ring_clk`` edge that
samples ``ring_rst_n`` high) is carried out. An input beat offered in the first
``clk`` cycle after the core reset ends waits, with ``s_axis_tready`` low, until
the post-reset copy lands, and is then accepted.

7 Lane partition ports
======================

Every lane input is registered at its pin inside the lane, and every lane
output comes from a register, so each top-to-lane path and each lane-to-top
path takes one cycle. The lane ports are listed below.

===========================  =====  ============================================
Port                         Dir    Function
===========================  =====  ============================================
``clk``                      in     core clock
``rst_n``                    in     synchronous reset from the top, active low
``lane_clk_en``              in     opens the lane's root clock gate
``lane_busy``                out    the lane holds a beat, value or record
``seg_valid``                in     one 16-byte beat
``seg_data[127:0]``          in     beat bytes, byte i on bits 8i+7..8i
``seg_bytes[4:0]``           in     valid bytes 1 to 16, from byte 0 upward
``seg_first``                in     first beat of a segment, ``seg_desc`` valid
``seg_last``                 in     last beat of a segment
``seg_desc[63:0]``           in     descriptor (section 3.2)
``seg_freed[7:0]``           out    input entries freed since reset, modulo 256
``drain_grant[3:0]``         in     value pairs granted since reset plus 8, modulo 16
``drain_valid``              out    one value pair
``drain_data[127:0]``        out    lower value on bits 63..0
``drain_pad``                out    the upper value is padding
``drain_level[10:0]``        out    values held in the lane's banks
``drain_end_grant[3:0]``     in     end records granted since reset plus 4, modulo 16
``drain_end_valid``          out    one segment-end record
``drain_end_count[15:0]``    out    values of the segment that ended
``cfg_max_bytes[3:0]``       in     longest varint, as ``LIMIT``
``stat_values[15:0]``        out    values written, modulo 65,536
``stat_errors[15:0]``        out    error count, held at 65,535
``scan_en``                  in     scan shift enable
``scan_in[3:0]``             in     scan chain inputs
``scan_out[3:0]``            out    scan chain outputs
===========================  =====  ============================================

7.1 Input beats and credits
---------------------------

The top sends a lane at most ``SKID_ENTRIES`` beats more than the lane has
freed, and may stop one beat short of that. It counts the beats it has sent, compares that count with
``seg_freed`` and sends while the difference is below 64. A segment's 64-byte
input beats become up to four lane beats of 16 bytes, without empty beats.
``seg_first`` and ``seg_desc`` go with the first lane beat of a segment and
``seg_last`` with its last. The reserved descriptor bits reach the lane as 0.

A lane holds the descriptors of at most ``DESC_PER_LANE`` segments. The top
therefore starts a new segment in a lane only while the segments it has
started there, less the end records it has received from that lane, number
fewer than 32.

7.2 Root clock gate
-------------------

A lane's registers, its port registers included, run on a clock gated at the
lane's clock pin. Two registers ahead of the gate run on the free clock and
capture ``lane_clk_en`` and ``rst_n``. The gate passes an edge when either
captured signal is high (``rst_n`` low), or when the lane holds a beat, a value,
a waiting pair or end record, a segment-end record, or a valid output
(``lane_busy``, ``drain_valid``, ``drain_end_valid``). One more edge passes after
``lane_busy`` falls, so that the output registers settle.

The top raises ``lane_clk_en`` at least one cycle before the first ``seg_valid``
of a burst and holds it until every beat sent to that lane has come back in
``seg_freed``. The lane drives ``drain_valid`` and ``drain_end_valid`` for one
cycle for each transfer and holds them low whenever its clock is stopped, so a
stopped lane never repeats a transfer. Grants are counts, not pulses, so a
grant that changes while a lane is stopped is seen when it runs again.

7.3 Banks and the drain
-----------------------

A lane writes its values in list order into a ring of 1,024 slots. Slot s lies
in bank s mod 4 at address s / 4. At the end of each segment with an odd
number of values, the writer skips one slot, so that every segment starts on
an even slot. The skipped slot is the pad.

The lane sends the ring to the drain as pairs of slots 2m and 2m + 1, in order.
Slot 2m uses bank 0 or 2, so a pair uses banks 0 and 1 or banks 2 and 3. The
lane sends a pair only once both slots are written (or the upper one is a pad)
and it holds a grant: the number of pairs it has sent since reset, modulo 16,
differs from ``drain_grant``. The top raises ``drain_grant`` by one each time it
frees room for a pair. A pair whose upper slot is a pad has ``drain_pad`` set.

When both the writer and the drain have work, the writer owns banks 0 and 1
in even cycles and banks 2 and 3 in odd cycles, and the drain owns the other
pair. The writer may use all four banks in a cycle in which no pair waits to be
read. Each side then moves two values a cycle with no conflict. The writer
holds at most ``WRITER_FIFO_VALUES`` values, writes at most four a cycle and
never overwrites a slot that the drain has not yet read. A full writer FIFO
stalls the lane.

After the last pair of a segment has been sent, the lane sends the segment's
end record: ``drain_end_count`` is the number of values in the segment, pad
excluded, and may be 0. An end record refers to every pair sent in earlier
cycles that follows the previous end record, so the top applies an end record
before a pair sent in the same cycle. End records use their own grant count,
``drain_end_grant``, in the same way as pairs.

8 Ordering where requests meet
==============================

The cases in which two requests meet on one address or resource, and their
outcome, are listed below.

=============================================  ==================================
Case                                           Outcome
=============================================  ==================================
Writer and drain on one lane bank in a cycle   bank ownership of section 7.3 decides;
                                               no access is lost or repeated
Drain reads a slot that the writer has not     the pair is not sent until written
written yet
Writer reaches a slot not yet read             the writer waits
Descriptor write and read of one lane's        the read sees only descriptors written
queue in one cycle                             in earlier cycles
Two drain engines want the descriptor          one read a cycle, engines in turn
queue's read port
Drain engine write and row read on one         tensor bank schedule of the
tensor bank                                    specification avoids it
Ring write and core copy in one cycle          the write lands in the ring register
                                               and reaches the core at the next copy
Apply during a copy                            merged with it
Core reset during a copy                       the copy is abandoned; the core asks
                                               again after reset
Ring reset during a copy                       section 6.2
Rows of two lanes ready in one cycle           order free; rows of one list in order
=============================================  ==================================
