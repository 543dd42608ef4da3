.. ============================================================================
.. interface.rst : ports, registers and transfer rules of witten_rpa
.. ============================================================================

=====================================
Witten-RPA interface specification
=====================================

1. Overview
===========

``witten_rpa`` takes TCP segments from the receive parser on a 512-bit
stream, splits each segment's header into a record on the header write stream
and writes the payload into the flow's posted receive buffer on the payload
write stream, so that application data lands page-aligned. Everything that
verification needs at the ports and registers is given here. The parameter
``HEADER_BYTES`` is the depth of the header assembly register (128 in this
release, accepted from 64 to 192, always a multiple of 32).

The storage revision adds NVMe/TCP PDU header split, whose rules are given in
the Witten-RPA block specification, section 11. Its fields, records and
registers are listed here and marked as storage revision only. With
``PDU_CONTROL.ENABLE`` at 0 the storage revision behaves as described for the
base, apart from a latency two cycles longer.

All data ports are synchronous to ``core_clk``. The AHB-Lite port and ``irq``
are synchronous to ``ahb_clk``. Byte lane ``i`` of a data bus is bits
``8i+7..8i``.

2. Ports
========

The ports are grouped by interface, and the prefix names the interface.

2.1 Segment input
-----------------

The segment input carries one beat per transfer, taken at a rising edge of
``core_clk`` where ``seg_valid`` and ``seg_ready`` are both high.

=====================  ===  =====  ==========================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==========================================================
seg_valid              in   1      a beat is offered
seg_ready              out  1      the beat is taken; from a register, gated by core reset
seg_data               in   512    segment bytes, lane i is bits 8i+7..8i
seg_byte_valid         in   64     lanes that hold segment bytes
seg_first              in   1      first beat of a segment
seg_last               in   1      last beat of a segment
seg_flow               in   12     flow index, valid on the first beat
seg_sequence           in   32     TCP sequence of the first payload byte, first beat
seg_header_length      in   8      header bytes at the start of the segment, first beat
seg_payload_length     in   16     payload bytes after the header, first beat
=====================  ===  =====  ==========================================================

A segment is ``H = seg_header_length`` header bytes followed by
``L = seg_payload_length`` payload bytes, ``H + L >= 1``. Its bytes occupy
consecutive lanes of consecutive beats starting at the start lane ``s`` of the
first beat, so segment byte ``j`` is in beat ``(s + j) / 64``, lane
``(s + j) mod 64``. The segment has exactly ``ceil((s + H + L) / 64)`` beats,
``seg_first`` is high on the first and ``seg_last`` on the last (both on a
one-beat segment). ``seg_byte_valid`` is one contiguous run of lanes. Only the
first beat may start above lane 0 and only the last may end below lane 63.
The descriptor fields are read on the first beat only. A sender may hold
``seg_valid`` low between any two beats. Once ``seg_valid`` is high, it stays
high, with the beat unchanged, until the beat is taken.

A segment whose count of valid lanes differs from ``H + L`` has a length
error. It is counted (``LENGTH_ERROR_COUNT``) and sets ``LENGTH_ERROR`` in
the interrupt status, and it is otherwise processed from its descriptor. What
it writes is not specified, but the block accepts the following segments and
handles them correctly.

2.2 Payload write stream
------------------------

Each beat carries 64 consecutive payload bytes for consecutive host
addresses. A beat is transferred at a rising edge where ``pw_valid`` and
``pw_ready`` are both high. While ``pw_valid`` is high and ``pw_ready`` low,
the beat is held unchanged.

=====================  ===  =====  ==========================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==========================================================
pw_valid               out  1      a write beat is offered
pw_ready               in   1      the beat is taken; loads only the output selects and valid flags
pw_data                out  512    lane i goes to host address pw_address + i
pw_byte_enable         out  64     lanes 0 to n-1 on the last beat of a write, all others
pw_address             out  64     host byte address of lane 0 of this beat
pw_last                out  1      last beat of a write
=====================  ===  =====  ==========================================================

2.3 Header write stream
-----------------------

The header write stream writes one record per segment, and in the storage
revision one per PDU header part, one 32-byte line a beat, with the same
handshake as the payload stream.

=====================  ===  =====  ==========================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==========================================================
hw_valid               out  1      a record line is offered
hw_ready               in   1      the line is taken
hw_data                out  256    lane i goes to host address hw_address + i
hw_byte_enable         out  32     lanes 0 to n-1 on the last line of a record with a partial
                                   header line, all lanes otherwise
hw_address             out  64     host byte address of lane 0 of this line
hw_last                out  1      last line of a record
=====================  ===  =====  ==========================================================

2.4 AHB-Lite slave and interrupt
--------------------------------

The AHB-Lite slave follows the AMBA 3 AHB-Lite protocol on ``ahb_clk``.

=====================  ===  =====  ==========================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==========================================================
ahb_hsel               in   1      slave select
ahb_haddr              in   12     byte address
ahb_htrans             in   2      transfer type; NONSEQ and SEQ start an access
ahb_hwrite             in   1      write
ahb_hsize              in   3      transfer size; only 2 (32 bits) is supported
ahb_hwdata             in   32     write data, in the data phase
ahb_hready             in   1      bus ready
ahb_hreadyout          out  1      this slave's ready
ahb_hresp              out  1      ERROR response
ahb_hrdata             out  32     read data
irq                    out  1      interrupt, level, active high
=====================  ===  =====  ==========================================================

2.5 Scan, clocks and resets
---------------------------

The scan and clock ports are listed below. ``scan_out`` is low in
functional mode.

=====================  ===  =====  ==========================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ==========================================================
core_clk               in   1      core clock, 1.0625 GHz
core_rst_n             in   1      core reset, active low, asynchronous assertion
ahb_clk                in   1      fabric clock, 400 MHz, asynchronous to core_clk
ahb_rst_n              in   1      fabric reset (HRESETn), active low
scan_en                in   1      scan shift enable; 0 in functional mode
scan_mode              in   1      scan mode, bypasses the reset synchronizers; 0 in
                                   functional mode
scan_in                in   16     scan chain inputs
scan_out               out  16     scan chain outputs
=====================  ===  =====  ==========================================================

3. Segment processing
=====================

3.1 Flow context
----------------

Each of the 4,096 flows has a 64-bit context entry.

=======  =====================  ==========================================================
Bits     Field                  Meaning
=======  =====================  ==========================================================
31:0     expected_sequence      TCP sequence that the next in-order segment must carry
43:32    position               byte position within the current page
47:44    page                   page index in the flow's 64 KiB posted buffer
63:48    reserved               base: stored as written, never changed by segments
63:48    pdu_count              storage revision only: stored as written while
                                ``PDU_CONTROL.ENABLE`` is 0. Otherwise 0 turns PDU header
                                split off for the flow, and n >= 1 places the next PDU
                                header n - 1 payload bytes after expected_sequence
=======  =====================  ==========================================================

The buffer offset of the flow is ``offset = page * 4096 + position``, from 0
to 65,535. Its host address is
``payload_address(offset) = PAYLOAD_BASE + flow * 65536 + offset``.
``PAYLOAD_BASE`` is aligned to 256 MiB, so the sum is a concatenation.
After core reset every entry is zero.

3.2 Placement
-------------

A segment is in order when ``seg_sequence`` equals the flow's
``expected_sequence``. Otherwise it is out of order: nothing is placed, its
context is unchanged and its record has the ``OUT_OF_ORDER`` status.

A segment is split when ``H <= HEADER_BYTES``. Its header bytes go into its
record and its ``L`` payload bytes are placed. A segment with
``H > HEADER_BYTES`` is unsplit: its record carries the status line alone with
the ``UNSPLIT`` status, and all ``H + L`` bytes of the segment are placed.
The placed byte count ``P`` is ``L`` for a split segment and ``H + L`` for an
unsplit one.

An in-order segment places its ``P`` bytes at buffer offsets
``(offset + i) mod 65536`` for ``i`` from 0 to ``P - 1``, and updates its
context:

* ``expected_sequence`` becomes ``expected_sequence + L`` (mod 2^32);
* the offset becomes ``(offset + P) mod 65536``, giving the new page and
  position;
* the reserved field is kept.

An in-order segment with ``P = 0`` (a zero-length payload) writes a record
and nothing on the payload stream, and its context is unchanged.

In the storage revision, a segment with PDU header split active places only
the payload bytes that are not removed as PDU headers, so ``P`` is ``L`` less
the removed bytes. Its context update and its PDU records follow the
Witten-RPA block specification, section 11.3.

3.3 Payload writes
------------------

The placed bytes of a segment are cut into writes at every buffer offset
that is a multiple of 4,096, so no write crosses a 4 KiB page, and the 64 KiB
wrap of the buffer is one of those cuts. A write of ``n`` bytes starting at
offset ``o`` has ``ceil(n / 64)`` beats. Beat ``m`` has
``pw_address = payload_address(o) + 64m`` and carries the bytes for the
addresses ``pw_address`` to ``pw_address + 63``. Every beat but the last has
all 64 byte enables set. The last beat has lanes 0 to ``k - 1`` set, where
``k = n - 64 * (ceil(n / 64) - 1)``, and ``pw_last`` high. Lanes without an
enable carry unspecified data. So the first write of a segment starts at the
flow's offset, at any byte alignment, and each following write starts at a
page start.

Payload writes leave in segment order, and the writes of a segment in
offset order.

3.4 Header records
------------------

Every accepted segment produces one record in the header ring, whether it is
placed or not. The ring is ``2^RING_SIZE`` slots of 256 bytes at
``RING_BASE``. A record goes to slot ``index mod 2^RING_SIZE``, where
``index`` counts records from 0 after core reset (16 bits, wrapping). The
slot address is ``RING_BASE + 256 * (index mod 2^RING_SIZE)``.

A record is a status line followed by ``ceil(Hs / 32)`` header lines, where
``Hs = H`` for a split segment and 0 for an unsplit one. Line ``t`` is
written to ``slot address + 32t``. Header line ``t`` (from 1) carries header
bytes ``32(t - 1)`` to ``32t - 1`` in lanes 0 to 31. Its last line has byte
enables for lanes 0 to ``k - 1``, ``k = Hs - 32 * (ceil(Hs / 32) - 1)``, and
every other line has all 32. ``hw_last`` is high on the record's last line.
Records leave in segment order. In the storage revision with
``PDU_CONTROL.ENABLE`` at 1, the PDU records of a segment (section 3.7) leave
just ahead of its record.

The status line is laid out as follows.

=========  =====================  ==========================================================
Bits       Field                  Meaning
=========  =====================  ==========================================================
31:0       sequence               seg_sequence
63:32      expected_sequence      the flow's expected sequence before this segment
79:64      payload_length         L
87:80      header_length          H
88         out_of_order           the segment is out of order and nothing was placed
89         unsplit                H > HEADER_BYTES
90         pdu_record             0, which tells a segment record from a PDU record in the
                                  storage revision
95:91      zero
107:96     flow                   seg_flow
127:108    zero
191:128    payload_address        payload_address(offset) of the flow before this segment
223:192    placed_bytes           P if in order, otherwise 0
239:224    pdu_records            storage revision only, 0 while ``PDU_CONTROL.ENABLE`` is
                                  0: PDU records written just ahead of this record
255:240    pdu_count              storage revision only, 0 while ``PDU_CONTROL.ENABLE`` is
                                  0: the flow's pdu_count after this segment
=========  =====================  ==========================================================

In the base, bits 255:224 are zero. The order of a segment's record against
its payload writes is free, because the two streams are independent.

3.5 Acceptance
--------------

``seg_ready`` is low while core reset is asserted, while the context table is
being cleared after it, and while ``CONTROL.ENABLE`` is 0. ``CONTROL.ENABLE``
at 0 holds first beats only, and a segment whose first beat has been taken
completes. Beyond that, the
block holds ``seg_ready`` low before a segment's first beat until the
segment's header staging slot, ring slot, context read slot and payload
queue space are all reserved. A segment that waits does so before its first
beat is taken. Once its first beat is taken, ``seg_ready`` drops inside a
segment only under write-stream backpressure and for one cycle per page
boundary. That cycle comes when the boundary beat reaches the payload rotator,
so it can fall inside a later segment, and the drops inside segments never
outnumber the page boundaries of the segments taken so far. The exact cycles of ``seg_ready`` are not specified beyond the
latency and throughput of section 3.6.

The ring is full when the segments taken and not yet consumed,
``taken - RING_CONSUMER`` (mod 2^16), equal ``2^RING_SIZE``. A segment
then waits for the host to advance ``RING_CONSUMER``, and ``RING_FULL`` is
set in the interrupt status.

In the storage revision with ``PDU_CONTROL.ENABLE`` at 1, three rules are
added. They are derived in the Witten-RPA block specification, sections 11.4,
11.6 and 11.7.

* A first beat is also held while an earlier segment of any flow is late for
  the ordering of PDU updates (the S1 hold).
* ``seg_ready`` can also drop inside a segment while the four PDU record slots
  are full, and for one cycle per extra pass of a beat that holds two removed
  PDU header runs.
* PDU records take no ring reservation. A record of either kind is started
  only while fewer than ``2^RING_SIZE`` records have been started and not yet
  consumed (``RING_CONSUMER``). While one waits, ``RING_FULL`` is set and
  ``PDU_STATUS[8]`` is high.

3.6 Latency and throughput
--------------------------

Cycle 0 is the cycle at whose end a segment's first beat is taken. Latency is
the number of ``core_clk`` cycles from cycle 0 to the cycle at whose end the
segment's first payload beat is taken on the payload stream. With
``pw_ready`` and ``hw_ready`` high, every segment that places at least one
byte has a latency of at most 18 cycles. The design target is 16 at
``HEADER_BYTES = 128``, which leaves two cycles for the storage revision.

The storage revision's latency is the base's plus two cycles. For a segment
with PDU header bytes removed ahead of its 64th placed byte it is
``13 + k1``, and the bound of 18 holds when ``s + H + R <= 319``, with ``k1``
and ``R`` as defined in the Witten-RPA block specification, section 11.9.
Its throughput figure holds under the conditions of section 11.10 there.

With ``seg_valid``, ``pw_ready`` and ``hw_ready`` always high and segments of
1,500 bytes or more, one segment beat is taken each cycle, less one cycle
per page boundary crossed. The throughput figure is
``512 * beats taken / time`` between the first and the last beat taken, which
is about 535 Gb/s or more at 1.0625 GHz.

3.7 PDU records (storage revision only)
---------------------------------------

A PDU record reports one PDU header or header part, or the end of PDU header
split for a flow. It takes the next ring slot like a segment record and is a
status line followed by ``ceil((a + Dp) / 32)`` header lines for status SPLIT
and CUT, or by none for the other codes. ``Dp`` is the number of delivered
header bytes in this segment and ``a`` the lane of the first of them in line 1,
so a record with ``Dp = 0`` has one line when ``a > 0`` and none when
``a = 0``.
Header line ``t`` (from 1) carries the input lanes of 32-byte half
``u + t - 1`` of the segment's beats, unrotated, where
``u = (s + H + max(q, 0)) / 32`` and ``a = (s + H + max(q, 0)) mod 32``. Every
PDU record line has all 32 byte enables set, and lanes outside the segment
carry unspecified data.

The status line is laid out as follows.

=========  =====================  ==========================================================
Bits       Field                  Meaning
=========  =====================  ==========================================================
31:0       sequence               TCP sequence of the first byte of this part
                                  (seg_sequence + max(q, 0))
63:32      zero
70:64      part_bytes             Dp, 0 to 96
71         zero
76:72      first_lane             a
79:77      zero
87:80      removed_bytes          payload bytes of this segment removed for this part
89:88      zero
90         pdu_record             1
91         continued              earlier parts of this header were in earlier records
95:92      status                 status code, see below
107:96     flow                   seg_flow
127:108    zero
191:128    payload_address        host address of the first byte placed after the removed
                                  part, or of the header's first byte in this segment when
                                  nothing was removed
255:192    common_header          the 8 common header bytes seen so far, byte i in bits
                                  199+8i..192+8i, zero for bytes not yet seen
=========  =====================  ==========================================================

The status codes are listed below. Codes 2 to 6 end PDU header split for the
flow (``pdu_count`` becomes 0), set ``SPLIT_ENDED`` in
``PDU_INTERRUPT_STATUS`` and leave the header in the payload.

====  ===========  ================================================================
Code  Name         Meaning
====  ===========  ================================================================
0     SPLIT        a whole header, or the last part of a cut header, was removed
1     CUT          a header part up to the segment end was removed, and the header
                   continues in the flow's next in-order segment
2     TOO_LONG     PLEN above 65,535
3     BAD_FORMAT   HLEN, PDO and PLEN do not fit together
4     UNSUPPORTED  data digest on a PDU with data, or more delivered bytes than
                   HEADER_BYTES - 32
5     TABLE_FULL   a cut header found the cut-header table full
6     UNSPLIT      a segment with H > HEADER_BYTES on a flow with split on
====  ===========  ================================================================

An UNSPLIT record has no header lines. Its sequence is ``seg_sequence``,
``first_lane`` ``(s + H) mod 32``, ``part_bytes`` and ``removed_bytes`` 0, and
``payload_address`` that of payload byte 0 (offset + H). ``continued`` and
``common_header`` describe a pending cut header, and the record frees its
entry.

4. Registers
============

Registers are 32 bits wide and are reached by aligned 32-bit AHB accesses.
Any other size or alignment, and any address not listed, gets an ERROR
response and has no effect. Writes to read-only registers are ignored with an
OKAY response. Bits outside a register's fields read 0, and writes to them are
ignored. All registers are in the core clock domain and are reset by
core reset alone.

=======  =====================  ====  ============  ============================================
Offset   Name                   Type  Reset         Fields
=======  =====================  ====  ============  ============================================
0x000    IDENTIFICATION         RO    see fields    [31:16] 0x5250, [15:8] 1 in both revisions,
                                                    [7:0] HEADER_BYTES
0x004    CONTROL                RW    0x0000_0001   [0] ENABLE: segments are accepted
0x008    STATUS                 RO    0x0000_0000   [0] ring full, [1] a segment is in flight
                                                    from its first beat until its last beat
                                                    has been taken and all its writes and
                                                    records have been sent
0x010    PAYLOAD_BASE_LOW       RW    0             [31:28] address bits 31:28; [27:0] read 0
0x014    PAYLOAD_BASE_HIGH      RW    0             address bits 63:32
0x018    RING_BASE_LOW          RW    0             [31:23] address bits 31:23; [22:0] read 0
0x01C    RING_BASE_HIGH         RW    0             address bits 63:32
0x020    RING_SIZE              RW    15            [3:0] log2 of the ring's slots
0x024    RING_PRODUCER          RO    0             [15:0] records fully sent on hw\_
0x028    RING_CONSUMER          RW    0             [15:0] records the host has consumed
0x030    INTERRUPT_STATUS       W1C   0             [0] RECORD, [1] OUT_OF_ORDER,
                                                    [2] LENGTH_ERROR, [3] RING_FULL
0x034    INTERRUPT_ENABLE       RW    0             same bits as INTERRUPT_STATUS
0x040    SEGMENT_COUNT          RO    0             segments accepted
0x044    OUT_OF_ORDER_COUNT     RO    0             out-of-order segments
0x048    UNSPLIT_COUNT          RO    0             unsplit segments
0x04C    LENGTH_ERROR_COUNT     RO    0             segments with a length error
0x050    PLACED_BYTE_COUNT      RO    0             bytes placed (sum of P)
0x060    CONTEXT_DATA_LOW       RW    0             context entry bits 31:0
0x064    CONTEXT_DATA_HIGH      RW    0             context entry bits 63:32
0x068    CONTEXT_COMMAND        RW    0             [11:0] flow, [16] 1 = write, 0 = read
0x080    PDU_IDENTIFICATION     RO    0x5044_0110   [31:16] 0x5044, [15:8] 1, [7:0] cut-header
                                                    table entries (16)
0x084    PDU_CONTROL            RW    0             [0] ENABLE: PDU header split is on
0x088    PDU_STATUS             RO    0             [4:0] cut-header entries in use, [8] a
                                                    record waits for a free ring slot
0x08C    PDU_INTERRUPT_STATUS   W1C   0             [0] SPLIT_ENDED, [1] TABLE_FULL
0x090    PDU_INTERRUPT_ENABLE   RW    0             same bits as PDU_INTERRUPT_STATUS
0x094    PDU_LAST_ENDED         RO    0             [11:0] flow, [19:16] status code of the
                                                    last PDU record that ended split
0x0A0    PDU_HEADER_COUNT       RO    0             PDU records with status SPLIT
0x0A4    PDU_CUT_COUNT          RO    0             PDU records with status CUT
0x0A8    PDU_ENDED_COUNT        RO    0             PDU records with status 2 to 6
0x0AC    PDU_REMOVED_BYTES      RO    0             payload bytes removed as PDU headers
0x0B0    PDU_HOLD_COUNT         RO    0             cycles in which the S1 hold kept a first
                                                    beat out
=======  =====================  ====  ============  ============================================

Offsets 0x080 to 0x0B0 exist in the storage revision only, and the base
answers them with ERROR. ``IDENTIFICATION`` is the same in both revisions, so
that the base runs pass on the storage revision, and ``PDU_IDENTIFICATION``
tells them apart.

The counters are 32 bits and wrap. An interrupt status bit is set by its
event and cleared by writing 1 to it, and an event in the same cycle as the
clear wins. The events are: ``RECORD`` when the last line of a record is
taken, ``OUT_OF_ORDER`` for an out-of-order segment, ``LENGTH_ERROR`` for a
length error, ``RING_FULL`` when a segment's first beat is offered while the
ring is full. In the storage revision, PDU records also set ``RECORD``,
``SPLIT_ENDED`` is set when a record with status 2 to 6 is built,
``TABLE_FULL`` when a cut header finds the table full, and ``RING_FULL`` also
when a record waits for a ring slot. ``irq`` is high while any bit of
``INTERRUPT_STATUS & INTERRUPT_ENABLE`` (or, in the storage revision, of
``PDU_INTERRUPT_STATUS & PDU_INTERRUPT_ENABLE``) is set, delayed by one ``core_clk``
register, a two-flop ``ahb_clk`` synchronizer and one ``ahb_clk`` register,
so it follows the status within one ``core_clk`` and three ``ahb_clk``
cycles.

``RING_SIZE`` and the base addresses may be changed only while no segment is
in flight (``STATUS[1]`` low and ``CONTROL.ENABLE`` 0), and so may
``PDU_CONTROL``. Writing 0 to ``PDU_CONTROL.ENABLE`` empties the cut-header
table. ``RING_SIZE`` values above 15 read back as written in bits [3:0] only.
With ``PDU_CONTROL.ENABLE`` at 1, ``PLACED_BYTE_COUNT`` adds each segment's
``P`` after removal.

4.1 Context access
------------------

A write to ``CONTEXT_COMMAND`` performs one access to the flow's context
entry, in the same pipeline as segments. The AHB write completes only when
the access is done. A read access loads ``CONTEXT_DATA_HIGH`` and
``CONTEXT_DATA_LOW`` with the entry. A write access stores them into it.

When a context access and a segment of the same flow meet, their order is
free, and each is atomic: a read returns the entry before or after the
segment's update, never a mixture, and a write either precedes the segment
(which is then checked against the written entry) or follows its update
(which it then overwrites). A segment accepted after the AHB write to
``CONTEXT_COMMAND`` has completed always sees the access.

In the storage revision, a segment with PDU header split active can update
its entry twice (Witten-RPA block specification, section 11.6). An access to
its flow waits until both updates are done or goes before the first, so the
rule above holds for the pair. A context write also frees the flow's
cut-header entry.

5. AHB bridge
=============

Each AHB access is one request that crosses to ``core_clk`` on a four-phase
request and acknowledge handshake. ``ahb_hreadyout`` stays low from the
access's data phase until the acknowledge returns, and then the access ends
with an OKAY or ERROR response. An ERROR response takes two cycles, the first
with ``ahb_hreadyout`` low, as AHB-Lite requires. The read data is held in
registers of the core half that have no reset and change only when a new
request is taken, so a core reset cannot alter data that is being returned.

An access that is malformed (size, alignment or address) is answered with
ERROR by the AHB side without a request. Accesses follow each other in order:
a read after a write to the same register returns the written value.

6. Resets
=========

Each reset is asserted asynchronously and released through a two-flop
reset synchronizer in its own clock domain. Each reset must be held for at
least 16 ``core_clk`` and 8 ``ahb_clk`` cycles.

6.1 Core reset
--------------

While ``core_rst_n`` is low, ``seg_ready``, ``pw_valid`` and ``hw_valid`` are
low, combinationally from the reset, so the clock edge that starts a reset
transfers nothing on any stream. Every segment, write and record in flight is
lost, and all registers take their reset values. After release, the context
table is cleared to zero in 256 cycles. Until the clear ends, ``seg_ready``
stays low and both write streams are idle.

In the storage revision, core reset also empties the cut-header table and
the PDU record slots. The clear sets every ``pdu_count`` to 0, so PDU header
split is off for every flow until the host seeds it again.

An AHB access that arrives while the core is in reset or clearing its table
gets an ERROR response. An access already waiting for its acknowledge when
the core reset starts ends with ERROR after the reset is released, or with
OKAY if the acknowledge had already been sent. A read that ends with OKAY
returns the value that the register held when the core took the request.

6.2 AHB reset
-------------

While ``ahb_rst_n`` is low, the AHB side is idle: ``ahb_hreadyout`` is high,
``ahb_hresp`` is OKAY and ``irq`` is low. The core keeps its registers and its
traffic. A request issued before the reset may still take effect. After the
reset, the bridge raises no request until the core has released the previous
one, so the first access after an AHB reset waits for that and then proceeds
normally. ``ahb_rst_n`` is the fabric's HRESETn, under which the master
drives IDLE transfers. The master may start its first transfer in the first
``ahb_clk`` cycle after ``ahb_rst_n`` rises.

6.3 Both resets
---------------

Both resets together leave the block as after power-up, once both
synchronizers have released and the clear has ended.
