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
staging_buffer         output stage with a cut-through path, four staging macros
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
``seg_ready`` drops. When both writes rotate by the same amount, as at every
boundary after a segment's first, one pass serves both writes (its merge
closes the first write and its rotated beat is the next write's residue), and
that boundary costs no bubble. The exception is a next write that ends inside
the beat that holds the boundary, which passes that beat twice and can cost
one bubble, still within one per page crossed. A write never needs more beats
than the input gave for the same bytes, so no other bubble arises.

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
changes only when a request is taken outside core reset, so a core reset
cannot change data that the AHB side is capturing. An acknowledge raised
before a core reset stays up until the bridge drops its request, so the
bridge cannot miss it and an access that the core has taken ends OKAY. The core half returns its acknowledge as a busy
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

The master may start an access in the first ``ahb_clk`` cycle after the pin
rises, while the synchronizer still holds the bridge in reset. The bridge
takes that address phase in reset and keeps the access in its data phase,
with ``ahb_hreadyout`` low, until it leaves reset and can raise the request.
A data phase that is in flight when the pin falls sees ``ahb_hreadyout``
forced high and is dropped.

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
facing pairs, about 87 um by 96 um with their 20 um pin channel, between the
rows near the east edge. A strip of 22.5 um is left between them and the core
edge for the output stage, whose two output registers, spare register and
multiplexer come to about 1,900 flops and 650 multiplexer bits. The strip
beside the macros takes about four times the output stage of the pins along
it. At 16 um it was full, and a tenth of the output registers were placed up
to 130 um from their pins, west of the macros (run r14).

7.3 M7 reservation
------------------

The top level reserves one third of the M7 tracks over the block for the host
interface's write bus. M7 is vertical, with tracks at x = 0.016 + 0.064 i um
from the die's west edge, 3,493 of them over the 223.56 um die. The
reservation is six full-height groups of 195 tracks, 1,170 in all, each
centred on the track nearest an odd multiple of one twelfth of the die width.
A group's edges lie half a pitch outside its outer tracks, so that block metal
on the next track keeps the 0.032 um spacing. The table gives the groups.

=======  ============  ==============  ==============
Group    Tracks        West edge (um)  East edge (um)
=======  ============  ==============  ==============
1        194 to 388    12.400          24.880
2        776 to 970    49.648          62.128
3        1358 to 1552  86.896          99.376
4        1940 to 2134  124.144         136.624
5        2523 to 2717  161.456         173.936
6        3105 to 3299  198.704         211.184
=======  ============  ==============  ==============

No block metal is drawn on M7 inside a group, signal or power. The block's own
flow keeps each group as an M7 routing blockage. The delivered LEF leaves the
groups free of M7 obstructions and obstructs M7 everywhere else, from die edge
to die edge, because the chip router treats an obstruction as occupied metal.

The groups replace a single band over the middle third of the core width,
which the first full pass used. Under that band current reached the cells
sideways on M6 over up to 36.5 um, which dropped 2.6% of the supply by itself
against a 1% share (section 8), and the band crowded M6 with power straps
where the signals had no M7. The chip's bus crosses the block in six bundles
of 195 tracks, 37.26 um apart, which the top level routes to and from its
own bundle outside the block.

8. Power grid
=============

The grid has M1 and M2 followpins, M5 and M6 straps at a 5.4 um pitch, M7
straps (0.544 um, a VDD and VSS pair 1 um beside every group edge and one more
pair in the middle of each gap between groups), and M8 and M9 straps, 2 um
wide, one per net every 10 um. M7 joins M6 to M8 only between the groups, and
no cell is farther than about 7 um of M6 from an M7 strap of each rail. The M9 straps
are the block's supply pins. The static drop must stay within 3% per rail,
taking 3 mW per ``fakeram_256x64`` and 6 mW per ``fakeram7_64x256``.

The chip's bumps stand over the block on a 40 um pitch per rail, VDD and VSS
offset by half a pitch in both directions. Each bump is a 16 um square pad,
which suits a 40 um pitch per rail, and it feeds every M9 strap of its net
that lies wholly under its footprint. The block is assumed to be placed with
the bump array symmetric on its core, a VDD bump over the core centre, which
chip integration must keep or the drop must be checked again. The M9 straps
are placed for that array: each VDD strap starts 0.5 um east of a VDD pad's
west edge, modulo 10 um, and each VSS strap 3 um east of that, so that every
pad of either rail covers two whole straps. Sign-off takes the feed points
from ``flow/feed_points.tcl``, which writes each pad as points 1.6 um apart
along the straps under it.

The drop is judged at the sign-off workload's power at the typical corner and
0.7 V (177.6 mW in run r09, of which the SRAMs took 141 mW). The sign-off adds
the 3 mW and 6 mW to each SRAM's own Liberty power, which is about 3 mW per
macro on the workload, so the SRAM load is counted about twice. The figures
below keep that load. The storage revision adds about 16% logic, which raises
the logic's share of the drop by the same fraction.

The 3% is shared as about 1% in M9 and M8 from the pads, 1% in M6 and M7 to
the cells, and 1% in M5, the followpins and the cells. The table gives the
shares measured on the first full pass's final database by taking the
resistance of each group of layers out in turn (run r10 IR), with the pad
feed and the single band of that pass. The grid adopted below is measured by
the sign-off check on its own final database.

=========================================  ================  ================
Share, first full pass                     VDD               VSS
=========================================  ================  ================
Pads, M9 and M8, one 1.6 um strap per net  1.21%             1.94%
in 20 um
Same, straps widened to 4 um per net in    0.60%             0.96%
20 um (an estimate on the tree database)
M6 and M7 (sideways across the band)       2.60%             2.60%
M5, followpins, bank channels and cells    0.65%             0.73%
=========================================  ================  ================

The band's sideways path was the largest share, and more M6 could not bring
it to 1% without taking most of the M6 tracks from signals, so the band was
replaced by the six track groups of section 7.3. The sideways M6 path is then
at most about 7 um, against 36.5 um across the band, which scales the share
to about 0.3% with the grid's own M6 straps (5.3% of the tracks per rail
against the band's 15.4%). M8 and M9 went to 4 um per net in every 20 um, as two 2 um
straps, because M8's width is limited to 2 um in the technology LEF and M9's
in the DRC deck.

9. Clock tree and scan
======================

9.1 Clock tree
--------------

``core_clk`` enters at the north edge and ``ahb_clk`` at the south edge.
Clock gates are ICG cells in the ``clock_gate`` wrapper, with their test
enable on ``scan_en``. In layout each gate is copied until every copy drives
at most 16 registers within 30 um of half-perimeter, and each copy is an ICGx4
at the centre of its registers, driving them directly as a leaf buffer would.
Each clock port drives one BUFx12 beside its pin, which feeds the tree. The
tree is built over the gates, the free registers and the SRAM buffers only,
and every AHB register then gets a BUFx4 leaf shared with the AHB registers
within 20 um. Each SRAM clock pin gets a buffer of its own, fed from a tree
buffer within 40 um whose arrival suits the registers' mean. Where the gates
below a single-load tree buffer arrive 30 ps or more after the free
registers on average, that buffer is bypassed. The gated branches are then
balanced against the free registers' mean by BUFx2 delay buffers ahead of
each early gate, which a branch gives back once it is more than 15 ps late. A
gate moves up the tree only when it is 40 ps late in the first pass, because
gates moved up load the upper tree nets and make their other branches late.

The tree builder clusters the gates by twelve within 20 um and puts a buffer
every 50 um on its own wires. It wires its last level straight to the leaf
buffers, so after the balancing every tree net whose loads lie more than
60 um from its buffer gets BUFx12 repeaters, one per 60 um, on the line to the
loads. They come after the balancing because ahead of it they made the free
registers earlier than the gated ones, and the gates that then moved up the
tree overloaded its upper nets.

The repeaters still move the free registers ahead of the gated ones, to a
median of 324.5 ps against 381.0 ps on one placement (run p3-tree). Each
leaf buffer of free registers that arrive more than 15 ps ahead of the gated
registers' mean therefore gets up to four BUFx2 delay buffers ahead of it.
Last, every port register that still arrives more than 30 ps ahead of the
port registers' mean is hung behind one or two BUFx2 delay buffers of its
own, fed from the net that clocked it. On that placement this left the port
registers within 33.3 ps of their mean at SS, against 54.1 ps without the
last step (runs e5 and e6).

The tree is built to the targets below, at the slow corner unless stated.

=============================  ==============  ====================================
Target                         Value           Derivation
=============================  ==============  ====================================
Insertion delay, registers     at most 420 ps  5% OCV on the unshared part of two
                                               branches costs at most 10% of it,
                                               which is kept under 30 ps
Global skew, 10th to 90th      at most 40 ps   a shift register at the fast
percentile of register                         corner absorbs about 35 ps of late
arrivals                                       capture less the 8 ps hold
                                               uncertainty, so most neighbouring
                                               pairs need no hold buffer
Port-register skew             at most 30 ps   budgets of the specification's
                                               port delays are counted from the
                                               mean register arrival
Slew at every clock pin        at most 60 ps   sign-off's ASAP7 limit at the
(registers, gates, SRAMs)      at the typical  typical corner
                               corner
SRAM clock arrival             within 120 ps   the SRAM's 50 ps hold is met on
                               ahead of the    the side where it arrives early
                               register mean
=============================  ==============  ====================================

No port reaches a clock gate enable. A gate enable must settle a gated
branch's delay ahead of the registers, which the 375 ps and 470 ps input
budgets leave no room for. The input register loads in every cycle in which
``seg_ready`` is high, and its contents are used only with the registered
valid.

The payload output stage holds up to three beats: two output registers at the
east edge, which drive the pw\_ ports through a 2:1 multiplexer, and a spare
register behind them. The multiplexer's select is a register, kept in nine
copies. Copy ``g`` of the first eight drives the data and enable bits of
lanes ``8g`` to ``8g + 7``, whose pins stand together on the east edge, and
the ninth drives the address and last flag, so each copy reaches about 72
multiplexer bits over a short span of the edge. The select toggles on each
transfer, so ``pw_ready`` reaches only the selects and the two valid
flags. A register emptied by a transfer is reloaded in the next cycle. Each
output register's clock gate is open while the register is empty, so an
empty register takes its input in every cycle and counts only once its valid
flag is set, and no data load, gate enable or wide select waits for
``pw_ready``.

9.2 Scan
--------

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

11.1 Design
-----------

The storage revision adds NVMe/TCP PDU header split to the frozen RTL. For a
flow that uses it, the block finds each PDU header in the TCP payload, sends
the header to the header stream as a record of its own and removes it from
the payload. The data of consecutive PDUs is then placed back to back, so data
that starts on a page boundary stays page-aligned. The reserved context field
(bits 63:48, ``pdu_count``) counts the bytes to the next PDU header. No port
and no macro is added, and the outline, pin placement, macro placement and M7
reservation are the base's.

Split is enabled for the block by ``PDU_CONTROL.ENABLE`` and for a flow by a
non-zero ``pdu_count``. With ``ENABLE`` at 0, its reset value, the storage
revision behaves as the base at every port and register, except that the
first payload write leaves two cycles later (section 11.9) and that the
storage registers answer. Every base bench run therefore passes on it
unchanged. ``IDENTIFICATION`` reads the same in both revisions
because every base run starts by polling it. Software recognizes the storage
revision by ``PDU_IDENTIFICATION``, which the base answers with ERROR.

The count field, the record layouts, the status codes and the registers are
tabulated in the Witten-RPA interface specification (sections 3.1, 3.7 and
4). This section gives the rules that use them and the implementation.

11.2 PDU common header
----------------------

Each PDU starts with an 8-byte common header. The block reads the fields
below and copies all eight bytes into the record.

=======  ==========  =============================================================
Byte     Field       Use in the block
=======  ==========  =============================================================
0        PDU-Type    not interpreted
1        FLAGS       bit 0 HDGSTF (a 4-byte header digest follows the header),
                     bit 1 DDGSTF (a 4-byte data digest follows the data), other
                     bits not interpreted
2        HLEN        header length, digest not included
3        PDO         offset from the PDU start to its data, 0 for a PDU without
                     data
4 to 7   PLEN        PDU length, little-endian, all 32 bits checked
=======  ==========  =============================================================

Two lengths are derived from the header, as shown below. ``E`` bytes are
removed from the payload, and the first ``D`` of them are delivered to the
host in the record.

=====================  ========================  ===========================
Length                 PDU with data (PDO > 0)   PDU without data (PDO = 0)
=====================  ========================  ===========================
Removed bytes E        PDO                       PLEN
Delivered bytes D      HLEN + 4 * HDGSTF         PLEN
=====================  ========================  ===========================

``E`` covers the header, the header digest and any padding ahead of the data.
Padding is removed but not delivered. The header digest is delivered and not
checked, because the host checks it from the record.

A header is accepted only if it passes the checks below, taken in order. The
first check that fails gives the record's status code, and the header is then
left in the payload (section 11.3).

=============  ===============================================================
Status         Condition
=============  ===============================================================
TOO_LONG       PLEN > 65,535
BAD_FORMAT     HLEN < 8, or PDO > 0 and PDO < HLEN + 4 * HDGSTF, or PDO > 0
               and PLEN < PDO, or PDO = 0 and PLEN < HLEN + 4 * HDGSTF
UNSUPPORTED    PDO > 0 and DDGSTF = 1, or D > HEADER_BYTES - 32
=============  ===============================================================

HLEN is therefore accepted from 8 to 96 at ``HEADER_BYTES = 128``, or to 92
with a header digest. This covers the 24-byte headers of data, response, R2T
and termination PDUs and the 72-byte command capsule header. ICReq and ICResp
(HLEN 128) pass before the host enables split on the flow. The limit on ``D``
keeps a record within ``HEADER_BYTES / 32`` lines when the first delivered
byte sits at the last lane of a line. A data digest is not supported because
it trails the data, so removing it would take a second removal per PDU and
one more bit of state per flow than the context holds. Leaving it in place
would shift every later PDU's data by four bytes.

11.3 PDU count and placement
----------------------------

``pdu_count`` is 0 when split is off for the flow. A value ``n`` of 1 or more
means that the next PDU header starts ``n - 1`` payload bytes after
``expected_sequence``. Zero is the value after core reset and the value that
base software writes, so a flow that does not use the feature keeps the base
behaviour.

The host seeds the count through the context access after the connection's
ICResp, with ``pdu_count = 1 + c``, where ``c`` is the byte count from the
expected sequence to the next PDU header (0 when the next byte starts a PDU).
Writing 0 turns split off. A context write also frees the flow's cut-header
entry (section 11.5). Writes that meet segments of the flow follow the rules
of the Witten-RPA interface specification, section 4.1.

A segment is split-active when ``ENABLE`` is 1, its flow's ``pdu_count`` is
not 0, it is in order, and ``H <= HEADER_BYTES``. Any other segment is handled
as in the base and keeps its ``pdu_count``. The exception is an in-order
segment with ``H > HEADER_BYTES`` while ``ENABLE`` is 1 and ``pdu_count`` is
not 0. It is placed unsplit as in the base, ends split (``pdu_count`` becomes
0) and is reported by a PDU record with status UNSPLIT.

For a split-active segment with payload bytes 0 to ``L - 1``, let ``q`` be
the payload index of the first PDU header byte in the segment. It is
``n - 1`` if the flow holds no cut header, and ``-b`` if the flow's cut-header
entry has ``b`` bytes of a header already seen. The block then takes these
steps.

1. If ``q >= L``, the segment holds no further header, and ``pdu_count``
   becomes ``1 + q - L``.
2. If the header's first 8 bytes have not all been seen, in the entry or in
   the segment, the header is cut (see below).
3. If a check of section 11.2 fails, the bytes from ``max(q, 0)`` on are
   placed, a record with the check's status is written, the entry is freed
   and ``pdu_count`` becomes 0.
4. If ``q + E > L``, the header is cut.
5. Otherwise the bytes from ``max(q, 0)`` to ``q + E - 1`` are removed, a SPLIT
   record is written and the entry is freed. ``q`` advances by PLEN, and the
   steps repeat from step 1.

A cut header has the bytes from ``max(q, 0)`` to the end of the segment
removed and a CUT record written. The entry keeps the count of bytes seen and
the common header bytes seen, and ``pdu_count`` becomes 1. If no entry is
free, the header and the rest of the segment are placed instead, a TABLE_FULL
record is written and ``pdu_count`` becomes 0. A cut, like a failed check,
ends the walk. Bytes that are not removed are placed.

The placed byte count ``P`` is ``L`` less the removed bytes. The segment
places its ``P`` bytes at consecutive buffer offsets from the flow's offset,
cut into writes at every 4 KiB as in the base. Its context is updated as
follows.

* ``expected_sequence`` advances by ``L``, because every payload byte counts
  as received.
* The offset advances by ``P`` (mod 65536), so host addresses advance by the
  payload bytes less the removed bytes.
* ``pdu_count`` takes the value given by the steps.

An accepted header leaves at most ``PLEN - 8`` bytes to the next one, so the
block never writes a ``pdu_count`` above 65,528 and the count cannot wrap. A
PDU longer than 65,535 bytes fails the TOO_LONG check on its full 32-bit
length and ends split for the flow, as finding S5 of the Witten-RPA design
review requires, so no data byte of it is ever read as a header. A
split-active segment with ``P = 0`` writes records only, and its
``expected_sequence`` and ``pdu_count`` still advance. After a segment with a
length error on a split-active flow, the records, the placed data and the
flow's ``pdu_count`` are not specified, and the host must write the flow's
context again.

11.4 PDU records
----------------

Every header or header part of section 11.3 writes one PDU record, and so
does an UNSPLIT segment. A record is a status line followed by header lines.
A SPLIT or CUT record carries the ``Dp`` bytes of the header's delivered part
that lie in this segment (``Dp`` may be 0). It has ``ceil((a + Dp) / 32)``
lines, where ``a = (s + H + max(q, 0)) mod 32`` is the lane of the first
delivered byte in line 1, so a record with ``Dp = 0`` has one line when
``a > 0`` and none when ``a = 0``. The lines are unrotated, and line ``t``
(from 1) holds the input lanes of half ``u + t - 1``, where
``u = (s + H + max(q, 0)) / 32`` and segment byte ``j`` lies in half
``(s + j) / 32``. The status line gives ``a``. Every line has all 32 byte enables
set, and lanes that lie outside the segment carry unspecified data. A record
with another status has no header lines. The status line also carries the
eight common header bytes as far as they have been seen.

The host joins the parts of a cut header in record order. A CUT record is
followed, in the same flow, by further CUT records and then by a SPLIT record
with the ``continued`` flag, or by a record that ends split.

With ``ENABLE`` at 1, the records of a segment leave in this order: its PDU
records in payload order, then the segment's own record. The segment record
is written once the segment's last beat has left the compaction stage, so that
its ``placed_bytes`` field is the final ``P``. It also gives the number of PDU
records ahead of it and the flow's ``pdu_count`` after the segment. Records of
different segments still leave in segment order.

PDU records are staged in the header staging macro. With ``ENABLE`` at 1, four
of its slots and their status entries are set aside for PDU records, and
segments take the others in turn. A segment's final ``P``, PDU record count
and ``pdu_count`` wait for its record in one of eight completion entries (six
at ``HEADER_BYTES = 192``), so at most eight segments are admitted at a time.
A segment of ``B`` beats keeps its slot until its last beat has left the
compaction stage, about ``9 + B`` cycles after its first beat, and its records
have been sent. Under the conditions of section 11.10 a segment of 12 beats
holds at most two PDU headers, so its records take at most 30 cycles and at
most five such segments are in the block at once. A longer segment can hold
more headers (three in 24 beats with PDUs of 512 bytes), but it also stays
longer at the input, so no more than five are in the block either. The limit of
eight therefore does not lower the rate.

The header stream sends at most one line every other cycle, and every header
line passes the macro's single port twice, once written and once read. The
read of a line comes in the cycle after the line before it has left, and it
goes ahead of the PDU record line writes there, so the stream keeps this rate
while lines wait to be written. A PDU record of ``1 + t`` lines therefore
takes ``2 + 2t`` cycles, and a segment record up to 10 cycles at
``HEADER_BYTES = 128``. Short segments, or PDU
headers less than about 256 bytes apart, make records faster than that, and
the backlog would otherwise stop the compaction stage inside later segments.
The backlog is kept outside the block instead: a first beat is not taken
while two or more of the four PDU record slots are in use. The two others
take the records of the beats already inside the block and the first
records of the new segment. When all four are taken, the compaction stage
waits and ``seg_ready`` can drop inside a segment. This can happen for a
segment with three or more PDU headers ahead of its first write, such as a
run of response PDUs, or while the segments ahead of it still make records.

PDU record lines are taken from the head register as 32-byte halves, up to
two in a cycle. Each half of the beat has a line queue of two entries, and the
queues write the macro one line a cycle, the fuller queue first, ahead of
every other access but one. In the cycle after the header stream has sent a
line, its read of the next line goes first, unless a queue entry still holds
that line. A write there would delay the line by a cycle, and with dense PDU
records this cost the stream about five cycles per segment (section 11.10).
The lines of a record can reach the macro out of order, which is harmless
because a PDU record is sent only once its last line has been written, and a
line that a queue entry still holds is read only once both queues are empty.
The compaction stage waits only when a half of the current beat finds its
queue full in that cycle. The entry that leaves the queue in that cycle
counts as free, except in the cycle after a line has been sent.

PDU records take ring slots from the same ring and index as segment records,
but no ring slot is reserved for them at admission, because their number is
not known then. With ``ENABLE`` at 1 the header stream writes a record only
while the ring has a free slot, so a record can wait for ``RING_CONSUMER``
after its segment was accepted. Such a wait sets ``RING_FULL``, holds first
beats once two PDU slots are taken and can stop the compaction stage once all
four are full.

11.5 Cut headers
----------------

A PDU header cut by a segment end is split across the segments, as finding
S2 of the Witten-RPA design review (section 3) requires. Its first part is
removed and delivered in a CUT record of the first segment, and the rest in
the flow's next in-order segment, which resumes the header at byte ``b``. The state between the two lives in a cut
table of 16 entries in flops. Each entry holds the flow (12 bits), a valid bit,
the bytes seen ``b`` (8 bits) and the common header bytes seen (64 bits), 85
bits in all. A header whose first part holds fewer than 8 bytes is completed
from the next segment's first bytes before it is checked.

An entry lives from the cut until the flow's next in-order segment, so the
number in use depends on how many flows have split on, not on the pipeline.
A segment end falls inside a header about ``(E - 1) / PLEN`` of the time, which
is 0.56% for data PDUs of 4,096 data bytes with 24-byte headers. With 256
flows active, the mean number of entries in use is 1.43, and a cut finds all
16 taken with a probability of about 4e-12 (Poisson). At 535 Gb/s with
1,500-byte segments there are about 244,000 cuts a second, so the table is
full about once in 12 days. Eight entries would be full about 29 times a
second. More active flows or shorter PDUs raise the rate, and
``PDU_INTERRUPT_STATUS.TABLE_FULL`` and ``PDU_STATUS`` show it.

The rules below cover the other cases.

* A cut header that finds the table full is left in the payload (TABLE_FULL),
  and split ends for its flow. This is the only case in which the host has to
  reseed a flow without an error in the stream.
* Out-of-order segments of the flow leave the entry as it is. The next
  in-order segment completes it, whatever comes in between.
* A header cut again by a short next segment stays in its entry with ``b``
  increased, and each part gets a CUT record.
* A check that fails once the header is complete ends split. The earlier
  parts stay removed and delivered, and the rest is placed.
* A context write to the flow, a write of 0 to ``PDU_CONTROL.ENABLE``, an
  UNSPLIT record of the flow and a failed check free entries. A flow that is closed with a cut header pending must be
  written, or its entry stays taken.

11.6 Context updates and ordering
---------------------------------

The PDU lengths lie in the payload and reach the block after C4, so a
split-active segment whose payload holds a PDU header, or whose flow holds a
cut-header entry, is updated twice. Its own update at C4 advances
``expected_sequence`` only. A PDU update then adds ``P`` to the offset and
writes the new ``pdu_count``. A segment that holds no header (step 1 at once)
and whose flow holds no cut-header entry is updated completely at C4. There
``pdu_count - L`` and the test ``pdu_count > L`` are the new terms in the
one-cycle update loop. The test
selects whether the offset adds ``L`` or nothing, and the cut-table hit comes
from a flow comparison made one stage early, like the bypass.

A PDU update is computed one cycle after the segment's last header has been
parsed, and one segment has at most one. It waits in a two-entry queue and
takes the next read slot that no descriptor needs, ahead of AHB accesses.
Updates of consecutive segments come at least five cycles apart (a segment's
context is read at least five cycles after its first beat), and each waits at
most one read slot behind a descriptor, so two entries leave one spare. It
is ordered through the same bypass as other updates. Its queue also feeds the
bypass. A later segment of the same flow that reaches C3 while the update
still waits takes the update into its own result, and the waiting update is
dropped. The update therefore needs only to be computed, not issued, before
the later segment's flow comparison at C2.

The queue entry holds the flow, ``P``, the new ``pdu_count`` and the
segment's offset before it. A descriptor whose flow matches the queue head
when it is issued at C1 takes the head out of the queue, and at C3 the offset
plus ``P`` and the new ``pdu_count`` replace bits 63:32 of the context that
the bypass or the read gives. The update loop thus gains one select input
and no adder. A descriptor whose flow matches only the second entry waits one
read slot, because the head must be applied first. This can add two cycles
to that segment's latency.

A segment's context read is held, before its first beat is taken, until the
PDU update of every earlier segment can reach the bypass in time, as finding
S1 of the Witten-RPA design review (section 3) requires. The flow of a
segment is not known before its first beat is taken, because ``seg_ready``
comes from a register, so the hold applies to every flow. The ingress holds a first beat while an accepted
segment is late. A segment is late in two cases.

* Its last beat has been taken and its context read has not yet completed.
* One of its PDU headers waits for the parser at the queue head, because its
  beat was queued before the header's position was known, or because the head
  held the parser or the parsed header queue was full when the beat passed the
  input register.

Lateness is decided in the cycle in which a beat is taken, because the next
first beat can be taken in the following cycle. Whether a header is parsed at
the input is known only when its beat passes the input register, a cycle
later. While the segment's last beat is taken or held in the input register,
a header still to come therefore counts as parsed at the input only in the two
cases below, in which the state of the parser and of the parsed header queue
in the next cycle is known. Any other header makes the segment late from the
cycle in which its last beat is taken, as design review finding P1 requires.

* The parser already waits on that header and the parsed header queue is
  empty. Neither the head's claim nor a full queue can then turn the header
  away in the next cycle, because it is the head's next header and its beat
  has not yet reached the payload queue, where the head could claim it. This
  case does not apply to a header that starts at lane 57 or above with more
  than 8 bytes of the segment from its start on. Its common header then ends
  in the next beat, and another header can start after it in the segment's
  last beat, where only the head would find it. The exception is a header
  whose bits 15:8 of the PDU length are not all zero, because its PDU then
  ends past the segment. These bits lie in the header's own beat at lanes 57
  and 58, and in lanes 0 to 4 of the last beat at lanes 59 to 63, where
  they are read at the port in the cycle in which that beat is taken. A
  header at lane 59 to 63 is therefore covered only in that cycle, not
  while the sender holds ``seg_valid`` low ahead of the last beat.
* The header is parsed in this cycle, the parser waited on it in the cycle
  before, the PDU update queue has room and bits 15:8 of its PDU length are
  not all zero. Such a header starts at most 135 bytes before the segment
  end, so a PDU of 256 bytes or more makes it the segment's last header,
  whatever its checks give.

The hold reads only registers, the length bytes named here and in the next
paragraphs, and none of the shared checks, so that it reaches ``seg_ready``
in the same cycle. A header of a PDU
shorter than 256 bytes that is parsed in the last two beats therefore holds
the next first beat for one cycle, although it is found at the input. A
segment whose last beat holds two header starts is not covered. Its second
header is left for the head, which is known only once the first has been
parsed, when the next first beat may already have been taken. The segment
taken then waits at C1 for the head's PDU update, and its first write can miss
the bound of section 11.9.

A later segment's descriptor reaches C1 two cycles after its first beat is
taken, and there it finds every earlier update queued. A header that is
parsed at the input from beat ``k`` has its update ready in cycle ``k + 3``,
and the next first beat cannot come before cycle ``k + 1``, so headers found
at the input never make a segment late. The first header's position comes
with the context result at C4, in cycle 5, or in cycle 6 when the segment's
context read waited for its slot. Reads are issued in alternate cycles, and
the read waits when the first beat is taken on an odd number of
``core_clk`` edges after the first edge at which ``core_rst_n`` is high. A
first header whose common header ends in beat 4 or earlier, or in beat 5 or
earlier after that wait, has therefore passed the input register and waits
for the queue head. Such a header is parsed when it lies
in the head beat or in the beat behind it. When
its PDU length, read straight from the parser's window or from the parsed
header queue, reaches past the segment end, the header is the segment's
last, and the hold ends in the cycle of that parse. The update is queued in
the next cycle, as the head takes the header's beat, which is cycle
``6 + k`` for a header that starts in beat ``k``, or ``7 + k`` when the segment's
context read waited for its slot. The next first beat is taken in that
cycle instead of cycle ``B``, where ``B`` is the segment's beat count. A
header that fails a check, is cut by the segment end or is followed by
another header in the segment keeps the hold until the segment's update is
queued. When the head passes the header's beat twice or waits for a record
slot, the update comes a cycle or two after the next first beat, which then
waits at C1 for the difference.

Later headers are parsed at the input as long as each header's position is
known before its beat arrives, which PDUs of 512 bytes or more ensure. The wait is therefore zero after a
segment of 12 beats or more whose PDUs are at least 512 bytes long, because
a first header in beat 5 after a read-slot wait lets the next first beat in
only in cycle 12. After a
one-beat segment the next first beat comes at cycle 6 or 7 instead of 3.
``PDU_HOLD_COUNT`` counts the cycles in which the hold kept an offered first
beat out. Their reason is registered in the cycle that decides
``seg_ready``, so the last cycle of each hold is counted.

An AHB context access is not issued while its flow has a segment between its
C4 update and its PDU update, so that a read or write never sees one update
without the other. The block keeps the flows of those segments in a list of
seven entries, because at most four segments wait for their first pass, one
is at the compaction stage and two updates wait for a read slot.

11.7 Pipeline
-------------

The storage revision adds four units to the pipeline of section 3.1: a head
register at the payload queue output, a PDU parser, a header tracker and the
compaction stage ahead of the payload rotator. The stages below are counted as
in section 3.1, with beat ``k`` taken in cycle ``k``.

=========  ==============  ====================================================
Stage      Cycle           Work
=========  ==============  ====================================================
I          1 + k           input register; parse of a header whose position is
                           known, from this beat and the previous beat's top 7
                           bytes
C1 to C4   2 or 3 to <= 6  as in the base, with the new terms of section 11.6
C5         <= 7            prediction: first write address, room to the page
                           end, first rotate amount, placed bytes before removal
H          7 + k           head register; parse of a header that the input
                           missed
K1, K2     8 + k, 9 + k    compaction: removed lanes out, later lanes moved down
A1, A2     10 + k, 11 + k  payload rotation
M          12 + k          merge with the residue, byte enables, page split
O          13 + k          output register
PU         after the last  PDU update queued, then C1 to C4 in a free read slot
           header's parse
=========  ==============  ====================================================

The parser takes its beat from the input register or the head register and
reads the 16-byte window that holds the common header (two 8-byte groups, then
a byte shift of up to 7). One header is parsed per cycle, and the head
register has priority. The head holds the parser in every cycle in which the
bytes of its next header are at hand, whether or not its parse register is
free, so that the choice does not wait for the walk. Each side selects its own
two groups, and the byte shift, the checks and the length sums are shared. The
head side runs one header ahead of the walk: it reads the head beat, the
queue's first beat and the first 7 bytes of its second, and registers the
fields and checks, so that the walk decides from flops. The flow's cut entry
is read at C3 and carried with the plan, together with the first header's
index, bytes left and position. A header parsed at the input waits for its
beat in a two-entry queue with its position and its common header bytes, which
the head checks again when it reaches the header. When that queue is full or
the head holds the parser, the header is left for the head. The header tracker
keeps the payload index of the next header in the current segment and tells
the parser and the compaction stage where each header lies.

The compaction stage is a 64-lane byte shifter of six levels under a lane
mask. K1 registers the unshifted beat with its mask and shift amount, because
they are decided late in the head register's cycle, and all six levels run in
K2. In a beat with
a removed run from lane ``h`` to lane ``h + e - 1``, every level moves only
lanes at and above ``h`` and takes its amount from ``e``, so lanes below ``h``
stay and the later lanes move down by ``e``. The top ``e`` lanes are then
empty. A beat whose lanes are all removed is dropped at K1. A beat that holds
parts of two removed runs, neither of them at its top, passes twice.

Removal changes the byte count between page boundaries, and the removed
lengths are known only at the compaction stage. The aligner therefore counts
placed bytes per pass (valid lanes of the compacted beat) to find the end of
each write, instead of taking the write lengths from C5. Its rotate amount
grows by the removed bytes of each beat (mod 64), and a pass that completes no
output beat loads its merge into the residue. The write descriptor gives the
address at the write's first pass and its beat count and last lane at its
last pass, and the staging buffer reads the count only at a beat that cannot
yet be the last. The head register also feeds the PDU record lines, through
two 256-bit line registers into the header staging macro, whose write port
takes them ahead of header assembly writes.

11.8 Registers and interrupts
-----------------------------

The storage registers sit at offsets 0x080 to 0x0B0, which the base answers
with ERROR, and are listed in the Witten-RPA interface specification,
section 4. The AHB bridge decodes address bits 7:2 instead of 6:2 for them,
and every other offset still gets ERROR. They are ``PDU_IDENTIFICATION``, ``PDU_CONTROL`` (``ENABLE``),
``PDU_STATUS`` (cut-table entries in use, a record waiting for the ring), a
second interrupt status and enable pair (``SPLIT_ENDED``, ``TABLE_FULL``), the
flow and status of the last record that ended split, and counters of SPLIT
records, CUT records, records that ended split, removed bytes and hold
cycles. ``irq`` is high while a bit is set in both the status and the enable
register of either pair. The storage counters, the second interrupt status
and ``PLACED_BYTE_COUNT`` with ``ENABLE`` at 1 take a record one cycle after
it is built, because the record comes from the end of the header walk.
``PDU_CONTROL`` may be changed only while no segment is in flight. With
``ENABLE`` at 1, ``PLACED_BYTE_COUNT`` adds each segment's final ``P`` when its
record is built. The base registers keep their fields, so the base register
run passes unchanged.

11.9 Latency
------------

Every payload stage moves two cycles later than in the base, for K1 and K2.
The head register adds none, because beat ``k`` reaches it in cycle ``7 + k``,
while the base read the same beat from the queue in cycle ``8 + k``. A segment with no
bytes removed ahead of its first write therefore writes two cycles later than
in the base, at most 16 cycles at ``HEADER_BYTES = 128`` and 17 at 192.

Removed bytes delay the first write by the input beats that they occupy. The
first write beat leaves the output register in cycle ``13 + k1``, where
``k1`` is the input beat that holds placed byte 64 (counting from 0), or the
first write's last byte if the first write has at most 64 bytes. With ``R``
bytes removed ahead of placed byte 64, ``k1 <= (s + H + R + 64) / 64``, so
the bound of 18 cycles holds whenever ``s + H + R <= 319``. At
``HEADER_BYTES = 128`` that is 128 removed bytes at every start lane and header
length (64 at 192). One data PDU header with digest and padding up to 96
bytes, or a response header followed by a data PDU header, meets it. A
segment that starts with more removed bytes, such as a run of response PDUs
ahead of data, cannot meet 18 cycles, because its data arrives later on the
input. Its latency is still ``13 + k1``. The S1 hold comes before the first
beat is taken and adds nothing.

Two cases add to ``13 + k1``. The head parses one header per cycle (section
11.7), so a beat up to beat ``k1`` that holds ``n`` header starts keeps the
head ``n - 1`` cycles longer. Three 24-byte headers in one beat at
``s + H + R = 259`` and ``k1 = 5`` give 20 cycles. A header that starts at
the end of a pass adds one cycle, because the aligner cannot yet tell whether
a placed byte follows and holds the beat back. A first write of at most 64
bytes that ends with the segment closes only at the segment's last pass, one
cycle for each beat past ``k1 + 1`` that holds only removed bytes. Beat
``k1`` is counted in the cycle in which it is taken, so a page bubble of the
segment before that falls on it moves the first write with it. The bound of 18 cycles
therefore needs, besides ``s + H + R <= 319``, one header start per beat up
to beat ``k1``, or the slack of a smaller ``k1``. These additions do not take
a segment with ``s + H + R <= 319`` and one header start per beat up to beat
``k1`` above 18 cycles.

A segment that comes right behind a split-active segment whose last header
is left for the head is held before its first beat (section 11.6), so the
hold adds nothing to its latency. This is the case of design review finding
P1, and run ``pdu_s1_hold`` checks both the latency and the data of the
segments that follow. The exception is a segment taken right behind one whose
last beat holds two header starts, which waits at C1 and can miss the bound.
A segment taken behind one whose last header the head parses can also wait
at C1, for a cycle or two, when the head passes that header's beat twice or
waits for a record slot (section 11.6).

11.10 Throughput
----------------

One input beat is taken each cycle, less the page bubbles, under the
conditions below.

* Both write streams are ready and the ring is not full.
* Every PDU carries at least 64 data bytes, so no beat holds two removed runs
  and the compaction stage passes each beat once.
* Segments have 12 beats or more and PDUs 512 bytes or more, so no S1 hold
  arises and fewer than two PDU records wait when a first beat arrives.
* The records need at most one header stream line per two input beats.

The last condition holds for the sustained workload. A 1,500-byte segment of
24 beats allows 12 lines, its segment record takes up to 5 and the one PDU
record that it can hold takes up to 3.

Segments of 1,500 bytes that carry three PDUs of 512 bytes with 28-byte
headers each (at lane 54 of beats 0, 8 and 16) meet the last condition
exactly. Their 24 beats allow 12 lines, and the three PDU records and the
segment record take 3 lines each, so the header stream has to send a line
in every other cycle. It does so because the read of each line goes ahead of
the PDU record line writes (section 11.4), and the bench measures 538.7 Gb/s
for that traffic (run ``pdu_dense_rate``). With the writes first, they took
about five of the stream's read cycles per segment, the records of one
segment were still being sent when the next first beat arrived, and the rate
was 445.6 Gb/s (design review, finding P2). More PDU record slots do not help
there, because the stream itself falls behind, and eight of them gave
447.9 Gb/s in simulation. The stream's rate does not depend on
``HEADER_BYTES``, so the conditions hold at 192 as well, where the same
traffic also gave 538.7 Gb/s in simulation.

The beat that holds a page boundary still passes the rotator twice. Removed
bytes are not placed, so a segment with PDUs crosses no more pages than the
same segment without them. Each input beat places at most 64 bytes, so a page
takes at least 64 beats, and the rate is at least 64/65 of 544 Gb/s, which is
535.6 Gb/s. For the sustained workload of 1,500-byte segments with 54-byte
headers carrying data PDUs of 4,096 data bytes and 24-byte headers, a
segment takes 24.4 beats and crosses 0.351 pages, which gives 536.3 Gb/s.
Read slots are not a limit, because such a segment needs one descriptor slot
and at most one PDU update slot in 24 cycles.

11.11 Reset
-----------

Core reset returns ``PDU_CONTROL``, the storage counters and the interrupt
bits to zero and empties the cut table, the PDU update queue, the parsed
header queue and the PDU record slots. The context clear leaves every
``pdu_count`` at 0, so split is off for every flow until the host seeds it
again. A cut header pending at the reset is lost with the flow's context. AHB
reset alone changes no storage state.

11.12 Size
----------

The storage revision is estimated below in cell instances, against the
base's 71,310 at ``HEADER_BYTES = 128``.

==============================================================  =========
Part                                                            Instances
==============================================================  =========
Compaction stage (shifter, lane mask, internal register)        3,500
Head register and compaction output register (1,024 flops)      1,050
PDU parser (beat select, window, fields, checks)                1,800
Header tracker and parsed header queue                          500
Cut table (16 entries of 85 bits, flow comparison)              1,800
Context update terms, PDU update queue, flow list, S1 hold      600
PDU record path (line registers, status entries, sender)        900
Aligner write-end counting, write descriptor completion         600
Storage registers and counters                                  600
Total                                                           11,350
==============================================================  =========

The total is about 16% of the base, twice the 8% planned. If the added cells
are of the base's average size, the storage revision starts near 51%
utilization in the same outline, against the 48% planned. The compaction stage, the parser and the cut table make up most of it. Their
sizes follow from the decisions above (one-pass removal, no S1 wait for long
segments, S2 for 256 flows), so they are the place to look if the area must
come down.

Synthesis at SS gives the figures below, with the flow's own synthesis script
(runs r20-synth and s22-synth).
The table that follows gives the added cells by unit, from a synthesis that
keeps the hierarchy.

===========================  ==========  ==========  ==========
Netlist                      Cells       Flops       Area (um2)
===========================  ==========  ==========  ==========
Base                         72,930      17,521      10,163.7
Storage revision             105,553     24,634      14,892.5
Increase                     +44.7%      +40.6%      +46.5%
===========================  ==========  ==========  ==========

=====================================================  ===========
Unit                                                   Added cells
=====================================================  ===========
PDU tracker (head walk, parser, segment queue)         13,000
Header splitter (PDU record slots, line queues)        5,400
Compaction stage                                       8,500
Cut table                                              3,900
Flow context, register file and others                 1,100
Total                                                  31,900
=====================================================  ===========

The estimate above is short by a factor of almost three. The compaction stage
alone takes 8,500 cells against the 4,550 estimated for it and its registers,
most of them in the six-level masked shifter and the three beat registers.
The tracker keeps a beat select for each side of the shared parser (1,088
bits at the head, 640 at the input), the segment queue and the parse
register. The PDU record path keeps four status entries, eight completion
entries and four line entries in flops, and the cut table 16 entries of 85
bits. Scaled by standard-cell area from the base's 44%, the revision would
start near 64% utilization in the base's outline, against the 48% planned.
In the base's floorplan, global placement with the base's one-site padding
on each side stopped at 103% of the free area for the revision at 110,702
cells (run s16-place). At 105,019 cells, before the fixes of design review
findings P1 and P2 added 534, it completes at 98.3% of the free area (run
s20-place). The placed revision starts at 64.0% utilization by the
definition of section 7, against the 48% planned, and its setup slack at
placement is -628.6 ps, so it is placed but not closed. The comparison of the
two placed databases passes (run s20-compare).

11.13 Margins kept in the base
------------------------------

The base keeps two cycles of the latency bound, which K1 and K2 take, and at
least 100 ps of placed setup slack on three paths. The context update loop
gets the terms of section 11.6. The boundary prediction keeps its form at C5,
but the write-length count moves into the aligner's pass loop. The byte-enable
mask gets the per-beat valid count.

The largest timing risk is the PDU tracker's head walk. Static timing of the
synthesized netlist at SS, with ideal clocks and no wires, left -3.05 ns of
setup slack on paths of about 100 cells from the cut table read through the
header window, the checks and the walk decision into the segment
completions. With the head-side parse registered one header ahead of the
walk and the cut entry read at C3 (section 11.7), it leaves -428.1 ps on
paths of about 36 cells, from the payload queue's read pointer through the
head-side window and checks into the parse register and its clock gate
enable (run s16-synth). With one parser the input side's results pass the
same checks as the head's, so they inherit the head-side window's paths. The
head's claim on the parser is therefore formed from flops for both of the
parser's sources, and the same analysis leaves -483.6 ps, from the head
beat's position through the shared checks into the PDU update queue, against
-456.0 ps for the earlier netlist with two parsers at 111,097 cells (runs
s20-synth). The remaining
paths are the parse register, the walk's advance into the queue pop and the
header splitter. The 4 points of utilization between 44% and 48% are short of
the estimate of section 11.12.

On the placed revision (run s20-place, SS, placement parasitics) the context
update loop reads -20.4 ps, into ``pending_sequence_q`` of the flow context,
so the 100 ps that the base keeps there is too small for the revision's terms
at its present size and placement. The byte-enable mask keeps +107.4 ps.

The S1 hold of section 11.6 reaches the ``seg_ready`` register from the
parser's target, the position of the header that the input side parses next,
the parsed header queue count, one byte of the input register and one of
lanes 0 to 4 of ``seg_data``, and not through the shared checks. Its end
behind a header that the head parses also reads that header's PDU length
through the head side's group select and byte shift, and compares it with
the bytes left, so the window's select now reaches ``seg_ready`` as well.
The hold is formed for both readings of the port byte, which picks one last.
On the revision placed in run r36 the segment input group reads -21.3 ps,
from ``seg_valid``, and the port byte's path is not its worst. The header
stream's read in the cycle after a line has left compares its address with
the four line queue entries, and that compare reaches the address and write
enable pins of the header staging macro.
