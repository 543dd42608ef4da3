.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

========================
Witten-RPA design review
========================

1. Scope
========

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding shows a
failing case. A second review of the plan followed (findings S1 to S6), and
a third review took the changes made at RTL freeze (findings T1 to T5). The
tables give each finding's failing case, its severity, the fix taken or the
reason for none, and the test or run that covers it. Bench runs are named by
their ``+test`` argument.

2. First review
===============

The nine findings of the first review are listed below.

====  =================================================  ========  ==============================================  ==================================
ID    Failing case                                       Severity  Fix                                             Covered by
====  =================================================  ========  ==============================================  ==================================
R1    One-beat segments of flows 3 and 19 (bank 3) two   high      Banks are read in even cycles and written in    bench ``spacing``
      cycles apart: a write-back and a read meet on                odd ones, one descriptor is taken every two
      one single-port bank and one access is lost.                 cycles, and the bypass covers every update
                                                                   not yet in the SRAM.
R2    1,600-byte segments with 54-byte headers:          high      A write starts at the flow's byte position and  bench ``workload``
      line-aligned writes gave about 522 Gb/s and a                carries 64 consecutive bytes a beat; the        (FIGURE throughput_gbps)
      growing backlog.                                             boundary beat passes the rotator twice;
                                                                   staging entries pair consecutive beats; an
                                                                   elastic stage of two beats follows the merge.
R3    ahb_rst_n falls 1 ns after the bridge raises its   high      Held request fields have no reset; the busy     bench ``ahb_reset``
      request: the held fields clear while the core                level returns through a bit_sync and gates the
      samples them, and a late acknowledge completes               next request; a request issued before the
      the next access.                                             reset may still take effect.
R4    Staging macro written in cycle W returns data in   high      The output register takes beats straight from   bench ``latency``
      W+3, so the first write left at 17 or 18 cycles.             the merge while the staging macros hold         (FIGURE latency_cycles)
                                                                   nothing; first write at 14 (128 bytes).
R5    A PDU header at payload offset 1,000: its length   high      A second context update for PDU lengths, a      placed slack of the three paths,
      fields reach ingress after C4 has written the                compaction stage ahead of the rotator, and      run r08: context loop 224.5 ps,
      context, and a second pass per PDU header gave               margins kept in the base (two cycles, 100 ps,   boundary prediction 177.9 ps,
      528 Gb/s.                                                    4 points of utilization).                       byte enables 217.6 ps; latency
                                                                                                                   14 cycles (bench); storage
                                                                                                                   revision bench (not built)
R6    A 9,000-byte segment at position 4,000 crosses     medium    The aligner ends a write at the first split     bench ``pages``
      three pages, and one split point left a write                point and then every 4,096 bytes.
      across two pages.
R7    No M6-to-M8 via inside the M7 band: 9.6 mW of      medium    M6 covers at least a quarter of the tracks per  sign-off ``ir`` with 40 um feed
      banks per row fed sideways on stock M6 straps                rail inside the band; the 3% is shared between  points (run r09); floorplan and
      dropped 2.8% by itself.                                      feed, band and rails. Revised to 15% per rail   LEF checks (no M7 in the band,
                                                                   with M7 at both band edges (T1).                run r09)
R8    core_rst_n falls in mid-segment: seg_ready, a      high      seg_ready (and both write valids) are gated by  bench ``core_reset``
      synchronously reset flop, is still high at                   the asynchronously asserted reset, and
      the next edge, which accepts a beat that the                 ahb_rst_n is the fabric's HRESETn.
      reset drops.
R9    The registers of the plan add up to 15,348 flops   low       Estimates raised to 15,500 flops and 8,800 um2  run r01 (sizing) and the RTL
      against 12,500, so the outline started near 52%.             and the outline to about 208 um square; set     freeze synthesis of run r09
                                                                   again at RTL freeze.                            (17,453 flops, 10,038 um2)
====  =================================================  ========  ==============================================  ==================================

3. Second review
================

The six findings of the second review are listed below. S1, S2 and S5 concern
the storage revision, which is not built yet. Their rules are in the block
specification, section 11, and their cases are in the storage revision's test
plan.

====  =================================================  ========  ==============================================  ==================================
ID    Failing case                                       Severity  Fix                                             Covered by
====  =================================================  ========  ==============================================  ==================================
S1    Storage: segment B of flow F is computed before    high      A segment's context read is held, before its    storage revision bench (not built)
      segment A's PDU length update exists, so B's PDU             first beat is taken, until every PDU update of
      headers are sought at the wrong bytes.                       earlier segments of its flow reaches the
                                                                   bypass.
S2    Storage: a PDU header cut by a segment end stays   high      The cut header is split across the two          storage revision bench (not built)
      in the payload, and the host's repair of the PDU             segments, with a small flop table of partial
      count races with traffic.                                    headers; no host repair in normal operation.
S3    One-beat segments (40 header and 24 payload        high      Admission: a first beat is taken only when its  bench ``spacing`` and ``latency``
      bytes) back to back: records fill the header                 header slot, ring slot, context read slot and   (FIGURE latency_cycles)
      staging, the skid buffer holds two accepted                  payload queue space are reserved, so every
      segments, and the second leaves after about 23               wait comes before acceptance.
      cycles.
S4    The LEF shows the M7 band as an obstruction, so    high      The delivered LEF obstructs M7 only outside     hand-off LEF check (with the
      the chip router cannot route the reserved bus                the band; the band stays a routing blockage in  first LEF)
      through the empty band.                                      the block's own flow.
S5    Storage: a 65,560-byte PDU wraps the 16-bit PDU    medium    PDUs of up to 65,535 bytes are tracked; the     storage revision bench (not built)
      count to 24, and data bytes are taken as the                 full 32-bit length is checked, and a longer
      next PDU header.                                             PDU is reported and ends split for that flow.
S6    core_rst_n falls while the AHB side is capturing   medium    The core half's read data and response          bench ``core_reset``
      read data after the acknowledge: cleared or                  registers have no reset and are loaded only
      mixed data returns with OKAY.                                when a request is taken outside core reset,
                                                                   so the reset cannot reload a response whose
                                                                   acknowledge has been sent. An acknowledge
                                                                   raised before the reset stays up until the
                                                                   bridge drops its request.
====  =================================================  ========  ==============================================  ==================================

4. Third review
===============

The third review took four changes made at RTL freeze: M6 in the band at
15.4% of the width per rail instead of a quarter, no port on a clock gate
enable, clock gates copied per 32 registers, and ``scan_out`` gated by
``scan_mode``. It worked from the requirements, the specification and the
scripts, and ran no tool on the design. Its five findings are listed below.

====  =================================================  ========  ==============================================  ==================================
ID    Failing case                                       Severity  Fix                                             Covered by
====  =================================================  ========  ==============================================  ==================================
T1    The left M7 set ended 12.1 um (VSS) and 17.5 um    high      The left set gets a seventh pair that ends      sign-off ``ir`` with 40 um feed
      (VDD) short of the band, so M6 ran 92 um between             1.3 um from the band. The 15% cover stands      points (run r09); floorplan check
      feeds, and the banks between the feeds are                   until a measured drop says otherwise, because   (M6 cover per rail, run r09)
      12.7 mW per row, not 9.6. A sheet resistance of              the quarter cover overflowed global routing
      0.38 ohm/sq gives 1.5% to 2.3% sideways at 15.4%.            (8,115 against 812 at placement, run r09).
T2    15.4% counts metal width. With the 0.072 um        medium    The cover is stated as width per rail. The      global routing overflow on M6
      spacing to wide straps, the straps block 42.7%               routed overflow is the measure of what is       (run r09)
      of the M6 tracks in the band.                                left to signals.
T3    An ICGx1 copy reaches the 60 ps clock slew of the  medium    Gates and copies are ICGx4 of their threshold.  sign-off ``clocks`` (run r09: clock
      typical corner at about 14 clock pins, and a copy                                                            slew 283.7 ps at TT on 272 pins,
      drives up to 32 with its wire.                                                                               open)
T4    The copies share the scan enable net that          low       The clock stage lifts the scan case analysis    sign-off ``electrical`` (run r09)
      placement buffered for one gate, and no stage                for one repair pass after the split.
      repairs it, since scan_en is constant in both
      modes.
T5    The run that decided the band cover had no         low       runs/r09_routing_and_closure.rst and the run    review of runs/
      record.                                                      table.
====  =================================================  ========  ==============================================  ==================================

The review found the load selects functionally equal to the old enables.
Every reader of the input register is qualified by its valid, the descriptor
load is the old one bit for bit, and after reset every gate stays closed. Its
estimate for ``pw_ready`` left about 100 ps at placement, against the -67.7 ps
that run r09's placement measured.

5. Fourth review
================

The fourth review took the M7 reservation as six full-height track groups in
place of the single band, with the power grid changed to suit: two 2 um M8 and
M9 straps per net in every 20 um, the bump pad model and the measured IR
shares. One reviewer worked from the requirements and the specification only,
with the technology LEF for pitches and width rules, and ran no tool on the
design. The findings below were raised against the first draft of the change,
whose groups were a third of the core width.

====  =================================================  ========  ==============================================  ==================================
ID    Failing case                                       Severity  Fix                                             Covered by
====  =================================================  ========  ==============================================  ==================================
G1    The chip's bus must split into six bundles to      high      None in the block. The shape is the one that    integration notes (groups, bus
      cross the block; a centred bundle of 1,140 tracks            the plan set after the first pass, so that      crossing); sign-off ``ir`` on the
      needs a 24 um channel at each crossed edge and               via stacks and the block's own M7 stand         routed groups
      up to 122 um of detour. A band with five narrow              between groups everywhere. The bundle spacing
      power slots would keep one bundle.                           is stated for chip integration, and the band
                                                                   with power slots is recorded as the
                                                                   alternative if the top level cannot route six.
G2    A third of the core width is 1,142 tracks, short   medium    The groups are 6 x 195 tracks on the M7 grid    floorplan check and LEF check
      of a third of the 3,493 tracks over the die, and             from the die origin, 1,170 in all, with edges   (group edges from the track grid)
      the edges were off the 0.064 um grid.                        half a pitch outside the outer tracks.
G3    "Obstructs M7 only between them" left the die      medium    The LEF obstructs M7 everywhere outside the     LEF check (M7 obstructed outside
      edge strips unobstructed, over the block's own               groups, from die edge to die edge.              every group)
      M7 straps.
G4    With VDD and VSS straps evenly interleaved, a      medium    M9 straps are placed for the pads: VDD 0.5 um   sign-off ``ir``; the feed-point
      16 um pad covers two straps of one rail and one              inside a VDD pad's west edge, VSS 3 um east of  script stops on a pad without a
      of the other, which raised the M8 and M9 drop                it, so every pad covers two straps.             strap
      1.5 to 1.8 times.
G5    The IR shares came from the band's grid and a      medium    The table is labelled as the first pass's, and  sign-off ``ir`` on the final
      4 um strap that M8 does not allow; no figure                 the adopted grid is judged by the sign-off      database (not yet run)
      exists for the adopted grid.                                 check on its own final database.
G6    With M7 straps only beside the groups, cells in    low       One more strap pair in the middle of each gap.  floorplan check (distance to an
      the middle of a 24 um gap are 12 um from a via                                                               M7 strap of each rail)
      stack.
G7    The plan did not state the power that the IR       low       The specification states the workload power,    sign-off ``ir`` of the storage
      check uses, and the storage revision's 16% more              the SRAM load as the sign-off counts it, and    revision
      logic is not budgeted.                                       the storage revision's share.
G8    M9 has no width limit in the LEF.                  low       The 2 um limit on M9 is the DRC deck's          sign-off ``drc``
                                                                   (M9.W.5); the specification says so.
====  =================================================  ========  ==============================================  ==================================

The review recomputed and passed the group geometry, the sideways M6 drop
across a group (about 0.1% at 7 um with the band's cover), the pad currents
(11.3 mA per VDD pad and 7.8 mA per VSS pad without the SRAMs), the M8
spacing and cut rules at 2 um, and the pin layers against vertical M7 groups.
It could not judge the rotators' M7 demand, because the specification gives
no rotator placement.

6. Fifth review
===============

The fifth review took the storage revision's changes for size: one header
parser shared between the input register and the head register, with the head
first, admission limited to the eight completion entries (six at
``HEADER_BYTES = 192``), and a two-entry line queue per beat half in place of
one four-entry queue. One reviewer worked from the requirements and sections
3 and 11 of the specification only, by hand, and ran no tool. Its findings
are below. The first three reach parts of section 11 that the changes left as
they were, so they hold for the earlier plan too.

====  =================================================  ========  ==============================================  ==================================
ID    Failing case                                       Severity  Fix                                             Covered by
====  =================================================  ========  ==============================================  ==================================
P1    Segment A of flow F (20 beats, 128-byte PDUs with  high      Lateness is decided in the cycle the beat is    storage bench ``pdu_s1_hold``:
      headers at lane 20 of beats 15, 17 and 19): the              taken. Until the last beat has passed the       passes, latency at most 13 cycles
      third header finds the parsed-header queue full              input register, a header counts as found at
      and is left for the head, so A is late only from             the input only while the parser already waits
      cycle 20, while segment C of flow F can be taken             on it with the parsed-header queue empty, or
      in cycle 20 and read A's old offset and count.               when it is parsed then with a PDU of 256 bytes
      The same arises when the head holds the parser.              or more. A segment whose last beat holds two
                                                                   header starts is left as a known exception.
P2    Segments of 1,500 bytes with three 512-byte PDUs   medium    In the cycle after the header stream sends a    storage bench ``pdu_dense_rate``:
      each (28-byte headers at lane 54 of beats 0, 8               line, the read of its next line goes ahead of   passes at 538.7 Gb/s
      and 16) meet every condition of section 11.10,               the PDU record line writes, which took about
      yet two PDU slots are in use at each first beat,             five stream cycles per segment. No slot is
      which holds it: about 515 Gb/s.                              added, because eight PDU record slots alone
                                                                   gave 447.9 Gb/s, and the condition of section
                                                                   11.10 holds at 192 as well.
P3    A PDU record whose two lines straddle beats k and  medium    None needed: the revision holds the record      storage bench ``pdu_records``
      k+1, with ``pw_ready`` held low so that beat k+1             until line 2 is written, as section 11.4 now    (sweep of the header beat across
      stays in the queue: the sender may start the                 says.                                           the held beat): passes
      record after line 1, while line 2's address
      still holds the slot's previous record.
P4    Section 11.9 gives 19 cycles for three headers in  low       The example now gives 20 cycles.                specification only
      one beat at k1 = 5, where its rule gives 20.
P5    Section 11.4 says a segment of 11 beats or more    low       The bound is now stated for 11-beat segments,   specification only
      holds at most two PDU headers; a 24-beat segment             and longer segments are argued apart.
      holds three with 512-byte PDUs.
====  =================================================  ========  ==============================================  ==================================

The review worked through and passed the admission limit of eight under the
sustained workload (at most three segments in the block) and for 11-beat
segments (at most five), the line queues against deadlock with the compaction
stage and the header stream, the 18-cycle latency with the head first on the
shared parser, cut headers completed from one and from two later segments,
PDU lengths of 65,536 and 0xFFFFFFFF, and the sustained workload's 536.3
Gb/s.
