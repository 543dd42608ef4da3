.. ============================================================================
.. specification.rst : function, pipeline, floorplan and clocking of witten_rpa
.. ============================================================================

===============================
Witten-RPA block specification
===============================

1. Design
=========

Witten-RPA is the zero-copy receive page aligner of one 400G port. It sits
between the receive parser and the DMA write engine. It takes TCP segments on
a 512-bit stream, sends each header to a side ring as a record, and writes the
payload into the flow's posted receive buffer so that application data lands
page-aligned. The NIC has two ports and so two copies of the block.

The block is implemented flat as one level, ``witten_rpa``, in the ASAP7 kit
at 1.0625 GHz (0.941 ns) at the slow corner (SS, 0.63 V, 100 C). Two
revisions are built from one floorplan. The base revision (web offload) is the
frozen RTL. The storage revision adds NVMe/TCP PDU header split as a patch on
the frozen RTL and must close in the base's outline, pins, macro placement and
M7 reservation (section 11).

The ports, registers, record and context formats, transfer rules and reset
behaviour are specified in the Witten-RPA interface specification. This
document gives the implementation that meets them.

2. Units
========

The RTL is divided into the units below, one module per file. SRAMs, clock
gates and synchronizers sit behind wrappers (``sram_256x64``,
``sram_64x256``, ``clock_gate``, ``bit_sync``, ``reset_sync``).

=====================  ==================================================================
Unit                   Function
=====================  ==================================================================
ingress                input register, two-entry skid buffer, descriptor capture,
                       admission, length check
header_splitter        header byte rotator, assembly register of HEADER_BYTES, header
                       staging macro, record build, ring slots, hw\_ stream
flow_context           16 context banks, read pipeline, bypass, one-cycle update,
                       write-back, AHB context access, table clear after reset
boundary_predictor     rotate amounts before and after the first page boundary, split
                       points, byte counts, host byte address
payload_queue          beats wait in flops until their segment's prediction is ready
payload_aligner        payload byte rotator, merge with the previous beat's residue, page
                       split, write descriptors
staging_buffer         output register with a cut-through path, four staging macros
                       written and read two beats at a time, write descriptor FIFO, pw\_
                       stream
ahb_bridge             AHB-Lite slave in ahb_clk and its half of the handshake
register_file          registers, counters, interrupt status and the core half of the
                       handshake
byte_rotator           64-lane, 8-bit rotation in six mux levels, registered after the
                       third
=====================  ==================================================================

3. Pipeline and latency
=======================

3.1 Stages
----------

The pipeline is counted in ``core_clk`` cycles from the cycle in which a
segment's first beat is taken (cycle 0). The context banks are read in even
cycles and written in odd cycles of a free-running phase, so C1 may wait one
cycle. The stages are listed below.

=======  ============  ================================================================
Stage    Cycle         Work
=======  ============  ================================================================
I        1             input register at the west edge, descriptor capture
C1       2 or 3        bank and row from the flow index, address register to all banks
C2       +1            SRAM read
C3       +1            16-to-1 bank select into the read register
C4       +1            bypass select, sequence compare, offset and sequence adders,
                       result register; write-back in the next write cycle
C5       +1, <= 7      boundary prediction: rotate amounts, split points, host address
Q                      beat k waits in the payload queue until C5 is ready
A1, A2   8+k, 9+k      payload rotation of beat k
M        10+k          merge with the residue, byte enables, page split
O        11+k          output register at the east edge, straight from M while the
                       staging macros hold nothing
=======  ============  ================================================================

The header path runs beside the payload path: header rotation, assembly
register, header staging macro and the hw\_ output register.

3.2 Latency
-----------

The first placed byte lies in beat ``b = (s + H) / 64`` for a split segment,
where ``s`` is the start lane. With ``HEADER_BYTES = 128`` and ``s`` up to 63,
``b`` is at most 2 (at most 3 with 192). The first write beat needs beat
``b + 1`` as well, unless the write ends inside beat ``b``, so it reaches the
output register in cycle ``11 + b + 1``, which is 14 at 128 bytes and 15 at
192. The design target is 16 cycles at the chosen ``HEADER_BYTES``, which
leaves two of the 18 cycles of the limit to the storage revision.

A segment waits for its resources before its first beat is taken, never
after. The ingress raises ``seg_ready`` for a first beat only when the
context engine has a read slot for it, the header splitter a staging slot and
a ring slot, and the payload queue room for its beats. Short segments that
arrive faster than the context engine (one descriptor every two cycles) or
the header path (one record per ``1 + HEADER_BYTES / 32`` line writes and as
many reads) can take therefore wait outside the block, where the latency
count has not begun.

3.3 Throughput
--------------

One beat is taken each cycle. The payload rotator uses the first write's
rotate amount before the first page boundary and a second amount after it,
and every later boundary lies 4,096 bytes further on, so it needs the same
second amount. The beat that holds a page boundary passes the rotator twice,
once for the bytes before the boundary and once for those after it. That is
the one bubble per page crossed: the payload queue is full in that cycle and
``seg_ready`` drops. A write never needs more beats than the input gave for
the same bytes, so no other bubble arises.

For segments of 1,500 bytes or more, the rate is at least 64/65 of
``64 B * 8 * 1.0625 GHz = 544 Gb/s``, which is 535.6 Gb/s, because a segment
crosses at most one page boundary per 64 beats.

4. Flow context
===============

4.1 Banks
---------

The 4,096 context entries of 64 bits are held in sixteen ``fakeram_256x64``
banks. The bank is ``flow[3:0]`` and the row ``flow[11:4]``, so consecutive
flows spread over all banks. Every bank is single-port, and reads and writes
take alternate cycles, so one descriptor is taken every two cycles. After core
reset all banks are written with zero together, one row a cycle, in 256
cycles.

4.2 Update loop and bypass
--------------------------

The update loop runs from the C3 read register through the bypass
multiplexer, the sequence compare and the offset and sequence adders to the
C4 result register, and closes in one cycle. The bypass covers every update
that has not reached its SRAM when a later segment's read was issued: the
result register, the update waiting for its write cycle, and the one being
written. The flow comparisons are made one stage early, so only a
multiplexer select enters the loop. A segment of the same flow may therefore
follow at any spacing.

An AHB context access takes a read slot in the same pipeline and is ordered
with segments through the same bypass. A read returns the entry as seen at
C4. A write replaces the entry at C4 and is written back like an update.

5. Memories
===========

The design holds 21 macros of two kinds from the ASAP7 platform. Their
Liberty is typical only, so figures that rest on it are estimates, and a 10%
derate is applied to them in every timing run.

=====================  ================  =====  ==========================================
Use                    Macro             Count  Organization
=====================  ================  =====  ==========================================
Flow context table     fakeram_256x64    16     bank = flow[3:0], row = flow[11:4]
Payload staging        fakeram7_64x256   4      one entry = two beats across all four,
                                                128 beats, 8 KiB
Header staging         fakeram7_64x256   1      64 lines of 32 bytes, 16 slots of
                                                HEADER_BYTES at 128
=====================  ================  =====  ==========================================

All are single-port with a registered read (218 ps access at the typical
view). The payload staging macros alternate a write cycle and a read cycle,
each moving two beats, so that one beat per cycle goes in and one comes out.
An entry holds two consecutive output beats, whichever writes they belong to,
and a beat is written alone only when no next beat is waiting. The macros hold
only data. The address, beat count and last byte enable of each write wait in
a 16-entry flop FIFO beside them. Beats enter the staging macros only when the
output falls behind under backpressure. The platform ships no simulation
model of ``fakeram7_64x256``, so the project keeps its own.

6. Clocks, resets and modes
===========================

6.1 Clocks and modes
--------------------

Two clocks and two timing modes are used, under these names in the
constraints and in the sign-off configuration.

=======  ==============  ==================================  =====================================
Mode     core_clk        ahb_clk                             Case analysis
=======  ==============  ==================================  =====================================
func     0.941 ns        2.5 ns, asynchronous to core_clk    scan_en = 0, scan_mode = 0
shift    10 ns           10 ns                               scan_en = 1, scan_mode = 1
=======  ==============  ==================================  =====================================

Setup uncertainty is 28 ps on ``core_clk`` and 75 ps on ``ahb_clk`` (and in
shift mode), and hold uncertainty is 8 ps. OCV is 5% early and late on cells
and nets, and 10% on the SRAMs.

6.2 Crossings
-------------

All registers except the AHB bridge's live in ``core_clk``. The bridge turns
each access into one request that crosses to ``core_clk`` on a four-phase
request and acknowledge handshake, with address, write flag and data held
stable until the acknowledge returns (a qualified crossing). The held fields
have no reset, so a reset of the AHB side alone cannot change a request that
the core may be sampling. The response data of the core half has no reset and
changes only when a request is taken, so a core reset cannot change data that
the AHB side is capturing. The core half returns its acknowledge as a busy
level through a ``bit_sync``, and after its own reset the bridge raises no
request until busy is low. A core-ready level (core out of reset and table
clear ended) reaches the AHB side through a ``bit_sync``. The interrupt is a
``core_clk`` level that reaches ``irq`` through a ``bit_sync`` and an
``ahb_clk`` register.

6.3 Resets
----------

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-flop ``reset_sync`` in its own domain. All other flops
use a synchronous reset from that synchronizer, because ASAP7 has no scan flop
with an asynchronous reset. Wide data registers have no reset. In shift mode
``scan_mode`` bypasses the synchronizers. ``seg_ready``, ``pw_valid`` and
``hw_valid`` are gated by the synchronizer's output, which falls with the
reset pin, so the clock edge that starts a reset transfers nothing.

Each reset must be held for at least 16 ``core_clk`` and 8 ``ahb_clk``
cycles. The core reset needs two edges to load the synchronizer and one to
clear every synchronously reset flop, and the remaining cycles cover the
two-flop synchronizers that carry the core-ready and acknowledge levels to
``ahb_clk`` (two ``ahb_clk`` cycles, 5 ns, about 6 ``core_clk`` cycles).
The AHB reset needs two ``ahb_clk`` edges for its synchronizer and one to
clear the bridge, and eight cycles leave room for a request that is being
raised when it starts.

7. Floorplan
============

7.1 Outline
-----------

The outline is near-square. Utilization is standard-cell area over the core
area less the macros and their halos, the definition under which 44% for the
base and 48% for the storage revision (8% more logic) agree. The first outline
was derived from an estimate of 8,800 um2 of standard cells and 19,016 um2 of
macros and is about 208 um by 208 um. The outline was set again at RTL freeze
from the frozen RTL's synthesis, which gives 10,038 um2 of standard cells, and
the swap to scan flops adds 1,272 um2. At 44% of the core less 22,249 um2 of
macros and halos this needs 47,954 um2, so the core is 219.24 um square (812
rows) and the die, which adds 2.16 um on each side, is 223.56 um square
(49,979 um2). The storage revision keeps this outline.

7.2 Macros and pins
-------------------

The data flows from west to east. Segment input pins are on the west edge,
both write streams on the east, AHB-Lite, ``irq``, ``ahb_clk`` and
``ahb_rst_n`` on the east part of the south edge, and ``core_clk``,
``core_rst_n`` and scan on the north edge. Pins on the west and east edges are
ordered by byte lane on M4 and M6, so that lane i of the segment input lies
opposite lane i of the payload output.

The sixteen context banks stand in two rows of eight along the north and
south edges, in pairs that face each other across a shared pin channel, so
each row is about 167 um long. The header staging macro stands at the east end
of the north row, near the hw\_ pins. The payload staging macros form two
facing pairs, about 77 um by 96 um, between the rows at the east edge.

7.3 M7 reservation
------------------

The top level reserves one third of the M7 tracks over the block for the host
interface's write bus, as a vertical band over the middle third of the core
width, full height. No block metal is drawn on M7 in the band, signal or
power. The block's own flow keeps the band as an M7 routing blockage. The
delivered LEF leaves the band free of M7 obstructions and obstructs M7 only
outside it, because the chip router treats an obstruction as occupied metal
and could not route the bus through an obstructed band.

8. Power grid
=============

The grid has M1 and M2 followpins, M5 and M6 straps, and M8 and M9 straps,
joined through M7 only outside the reserved band. The M9 straps are the
block's supply pins. Sign-off feeds them at points on a 40 um pitch per rail,
as the chip's bumps over the block, and the static drop must stay within 3%
per rail, taking 3 mW per ``fakeram_256x64`` and 6 mW per
``fakeram7_64x256``. Inside the band, current reaches the cells and the
context banks sideways on M6 over up to a sixth of the core width. The 3% is
shared as about 1% in M9 and M8 from the feed points, 1% in the M6 across the
band, and 1% in M5, the followpins and the cells. With the grid's own 5.3% of
the tracks per rail, the band's banks dropped about 2.8%, and the drop falls
with the cover, so the M6 straps in the band cover at least 15% of the width
per rail (one more 0.544 um strap per rail in each 5.4 um period, 15.4%), for
about 0.96% on that estimate. A quarter per rail would leave only half of M6
to signals where the staging macros already block M2 and M4. The M7 straps on
each side end within 1.5 um of the band, so the sideways path is at most half
the band's width. The estimate takes the banks only, and the sign-off IR
check with the 40 um feed points is the measure.

9. Clock tree and scan
======================

``core_clk`` enters at the north edge and ``ahb_clk`` at the south edge. The
SRAM clock pins hang on the register tree. Registers on port paths are
balanced within 30 ps. Clock gates are ICG cells in the ``clock_gate``
wrapper, with their test enable on ``scan_en``. In layout each gate is copied
until every copy drives at most 32 registers of one area, and the gate and
its copies are ICGx4 cells, so that they stand at the level of the tree's
leaf buffers.

No port reaches a clock gate enable. A gate enable must settle a gated
branch's delay ahead of the registers, which the 375 ps and 470 ps input
budgets leave no room for. The input register loads in every cycle in which
``seg_ready`` is high, and its contents are used only with the registered
valid. The descriptor and the payload output register load through a select
inside a branch gated by a registered term.

Full scan uses 16 chains, 15 on ``core_clk`` and one on ``ahb_clk``, so no
chain crosses a domain. Chains are ordered by placement and never end on a
synchronizer's first stage. Each chain leaves through an AND gate with
``scan_mode``, so ``scan_out`` is low in functional mode. LVT is the main
threshold, RVT is allowed, and SLVT is held to 28% of instances.

10. Size
========

The base is estimated at 48,000 instances after scan, about 15,500 of them
flops. The sizing parameter is ``HEADER_BYTES``, the header assembly depth,
planned at 128 and accepted from 64 to 192. Headers longer than
``HEADER_BYTES`` are delivered unsplit.

11. Storage revision
====================

The storage revision adds NVMe/TCP PDU header split. It adds no port and no
macro, its registers sit in the reserved part of the register map, and PDU
headers leave on the header stream. The reserved context field counts the
bytes to the next PDU header. A PDU header that starts inside a segment goes
to the header stream, and the payload gap closes in one pass: a compaction
stage ahead of the payload rotator moves the lanes after the PDU header down
by its length, so that no bubble is added. It is a third 64-lane byte shifter
under a lane mask, about 3,500 cells.

The PDU header's length fields arrive in the payload after C4, so the ingress
raises a second context update, which takes a read slot like an AHB access and
is ordered through the same bypass. The following rules bind the storage
revision.

* A segment's context read is held until every PDU update of earlier segments
  of its flow has reached the bypass. The wait comes before its first beat is
  taken, so the latency bound still holds.
* A PDU header cut by a segment end is split across the two segments. Its
  first part goes to the header stream with the first segment's record, and a
  small table in flops holds the flow, the header bytes seen and the partial
  length field until the next in-order segment of that flow completes it. The
  host does not repair the PDU count in normal operation.
* The PDU count of the reserved field tracks PDUs of up to 65,535 bytes. The
  full 32-bit PDU length is checked, and a longer PDU is reported in the record
  and ends PDU header split for that flow instead of wrapping the count.

The base keeps these margins for the storage revision: two cycles of the
latency bound, at least 100 ps of placed setup slack on the context update
loop, the boundary prediction (rotate amounts, split points, byte counts) and
the byte-enable mask, and the 4 points of utilization between 44% and 48%.
