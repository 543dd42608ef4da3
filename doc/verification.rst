.. ============================================================================
.. verification.rst : reference model, testbench and test plan of witten_rpa
.. ============================================================================

=====================================
Witten-RPA verification
=====================================

1. Testbench
============

The block is verified at its ports against a reference model written from the
Witten-RPA interface specification. The model (``model/witten_rpa_model.py``)
takes segments, register accesses and resets in program order and returns the
payload writes, the header records, the context entries, the counters and the
interrupt status. ``model/make_vectors.py`` drives the model through one
scenario per run and writes the vector files that the testbench reads with
``$readmemh``. The testbench (``tb/witten_rpa_tb.sv``, top ``witten_rpa_tb``)
has no DPI and writes no files, so the model never runs during simulation.

Each run has four vector files in ``tb/vectors``: a program of operations, the
segment descriptors, the expected payload beats and the expected record lines.
The program queues segments, makes AHB accesses, sets the ready patterns of the
write streams, asserts resets and waits for the streams to drain. Segment bytes
are a fixed hash of the segment number and the byte index, computed the same
way by the model and the testbench, so the files carry descriptors and
expected addresses rather than data. The files are rebuilt with the command
below, which is deterministic.

.. code-block:: sh

   python3 model/make_vectors.py --out tb/vectors

The testbench drives ``core_clk`` at ``+period_ns`` (0.941 ns when absent) and
``ahb_clk`` at 2.5 ns, and holds both resets at power-up. A run is selected
with ``+test=NAME``. Its last line is ``BENCH PASS`` only when every check
passed, and ``BENCH FAIL`` with the reason otherwise.

2. Checks in every run
======================

The checks below are applied in every cycle of every run, not only to the data
of taken beats. Section numbers refer to the Witten-RPA interface
specification.

======================================================================  =========
Check                                                                   Section
======================================================================  =========
Every taken payload beat equals the next expected beat (address,        2.2, 3.3
enables, last, data of enabled lanes), in order
No payload write crosses a 4 KiB page, enables are lanes 0 to n-1,      3.3
only the last beat of a write is partial, beats of a write are
contiguous
Every taken record line equals the next expected line (address,         2.3, 3.4
enables, last, full status line or header bytes), in order
A beat or line offered under ``pw_ready`` or ``hw_ready`` low is held   2.2, 2.3
unchanged until taken
``seg_ready``, ``pw_valid`` and ``hw_valid`` are low at every edge in   6.1
core reset, right after the assertion, and for 256 cycles after the
release
``seg_ready`` is low while ``CONTROL.ENABLE`` is known to be 0          3.5
``seg_ready`` drops inside segments no more often than the page         3.5
boundaries of the segments taken so far, when the write streams have
not been held
First payload beat at most 18 cycles after the segment's first beat,    3.6
when the write streams have not been held
``ahb_hreadyout`` high and ``ahb_hresp`` OKAY outside a data phase of   5
the block, ERROR exactly two cycles with the first one not ready
Response (OKAY or ERROR) and read data of every access                  4, 5
An access in its data phase when ``core_rst_n`` falls ends OKAY, or     6.1
ERROR only after the release
``ahb_hreadyout`` high, ``ahb_hresp`` OKAY and ``irq`` low in AHB       6.2
reset
``irq`` low until the third ``ahb_clk`` edge after the release of       6, 6.2
``ahb_rst_n``
``scan_out`` low in functional mode                                     2.5
A watchdog ends a stalled operation after 60,000 cycles                 none
======================================================================  =========

Where the specification leaves an order free (a context access meeting a
segment of the same flow, an access cut by ``ahb_rst_n``, an access met by
``core_rst_n``), the model gives both outcomes as variants of one choice. The
first output or read data that tells them apart fixes the choice, and every
later output and read must then agree with it. Counters whose value depends
on such a choice are checked as differences across the access.

Descriptor fields are driven with random values on every beat but the first,
and all segment inputs are random while ``seg_valid`` is low. AHB address
phases carry random address, direction and size on IDLE transfers, and some
transfers go to another slave with wait states, so ``ahb_hready`` is low while
the block holds an address phase.

3. Runs
=======

Eleven runs are defined, of the twelve allowed. Each run is a plusargs string of
the form ``+test=NAME``, and passes when its last line is ``BENCH PASS``.

=================  ==============================================================  =========================================  ===========
Run                Stimulus                                                        Pass criterion beyond section 2            Section
=================  ==============================================================  =========================================  ===========
workload           36 segments of 1,500 to 9,000 bytes on 8 flows, random start    prints ``FIGURE throughput_gbps`` and      3.3, 3.6
                   lanes, header lengths and buffer offsets, ``seg_valid``,        ``FIGURE latency_cycles``
                   ``pw_ready`` and ``hw_ready`` always high
latency            256 segments over start lanes 0 to 63, header lengths 0 to      prints ``FIGURE latency_cycles``           3.6
                   HEADER_BYTES, offsets placed just below a page end by
                   context writes, no write-stream backpressure
backpressure       random ``pw_ready`` and ``hw_ready`` at two densities,          every beat held while not ready            2.2, 2.3
                   ``pw_ready`` low for 100 cycles in sustained traffic, then
                   ``hw_ready`` and both, short records on a slow header stream
spacing            48 one-beat segments of 40 header and 24 payload bytes back to  model match, prints                        3.1, 3.2,
                   back, one-beat segments of flows in one context bank (3, 19,    ``FIGURE latency_cycles``                  3.5
                   35, 51, 1603, 4083) back to back, same flow at spacings 1 to
                   6, multi-beat segments and out-of-order segments of one flow
pages              segments of 4,000 to 9,000 bytes across several pages,          no write crosses 4 KiB, prints             3.3, 3.5
                   offsets near a page end and near the 64 KiB buffer wrap,        ``FIGURE latency_cycles``, ``seg_ready``
                   sequence wrap, unsplit segments of 8,500 bytes, placed          drops inside each group no more than its
                   bytes that end exactly on a page end (1 to 12,188, odd and      boundaries that pass the rotator twice
                   even, split and unsplit), each sent out of order first and      (none in the first group)
                   followed by more of its flow, whole pages back to back
                   through the buffer wrap, then two groups of five segments of
                   9,000 to 30,000 bytes back to back, from offsets on a
                   multiple of 64 bytes and then off it, one of them unsplit
                   and one through the buffer wrap
core_reset         ``core_rst_n`` in each of beats 0 to 3 of a segment and in      prefix before the reset, cleared state     6.1, 6.3
                   its first three cycles, at five phases, 16 cycles and longer,   after it, ERROR while in reset or
                   from random traffic and backpressure, and in each of the        clearing, OKAY or ERROR for an access
                   first 8 cycles of an AHB access, then both resets together      in flight, reset register values, a read
                   at 16 and 8 cycles. A segment is offered from the first cycle   met by the reset ends OKAY with the
                   after each release. Then reads of ``PLACED_BYTE_COUNT`` and of  value held or ERROR after the release,
                   ``INTERRUPT_ENABLE`` (written 0xF) met by resets of 16 and 200  and each sweep sees both
                   cycles that fall after edges 1 to 6 of the access, at eight
                   phases each
ahb_reset          ``ahb_rst_n`` in each of the first 14 cycles of a register      outputs idle in reset, a cut write is      6.2
                   write, a register read, a context write and a context read,     old or new value, the next access
                   at 8 cycles and longer, with traffic running. An access         completes, traffic and ``irq`` kept, an
                   starts in the first cycle after each release. Then a write, a   access driven with the release takes
                   read and a malformed write driven together with the release,    effect, returns fresh data or gets a
                   so that the first edge after it samples them, at five release   two-cycle ERROR
                   phases, one of them just after an edge
context            context reads and writes of a flow issued 0 to 23 cycles        both orders accepted, each atomic and      4.1
                   before and after a segment of that flow, completed writes       consistent over record, payload,
                   followed at once by segments, accesses to other flows of the    counters and the entry read back
                   same bank during traffic, segments on the flows of one row in
                   all sixteen banks
records            out-of-order segments, unsplit headers (129 to 255 bytes),      records and counters match, segment        2.1, 3.2,
                   zero-length payloads, ring of 4 and of 1 slots filled and       waits while the ring is full,              3.4, 3.5, 4
                   advanced by ``RING_CONSUMER``, length errors followed by        ``RING_FULL`` and ``irq`` set, context
                   correct segments                                                per descriptor after a length error
registers          reset value and access type of every register, five write       read-back values, ERROR and no effect      4, 5
                   patterns, malformed size, alignment and address, transfers to   for malformed accesses, segment waits
                   another slave, back-to-back accesses, ``CONTROL.ENABLE`` 0,     while disabled, ``STATUS`` bits,
                   ``STATUS`` under backpressure, each interrupt source and        ``irq`` follows status and enable
                   enable
random             192 segments of 1 to 4,000 bytes, 10% out of order, headers     model match                                3
                   up to 200 bytes, random gaps and backpressure
=================  ==============================================================  =========================================  ===========

``FIGURE throughput_gbps`` is 512 times the segment beats taken, divided by
the time from the first to the last beat taken. ``FIGURE latency_cycles`` is
the largest latency seen in the run, from the edge that takes a segment's
first beat to the edge that takes its first payload beat. It is printed by
every run in which ``pw_ready`` and ``hw_ready`` never went low.

The two groups at the end of ``pages`` check the bubble rule of the Witten-RPA
block specification, section 3.3, which is tighter than the one drop per page
boundary of section 2. A boundary may cost a drop only when the beat that
holds it carries bytes of both writes and the two writes rotate by different
amounts. The rotate amount of a write is the input lane of its first byte, so
every boundary after a segment's first passes the rotator once, and so does
the first when the flow's offset is a multiple of 64, apart from the case
listed in section 5. The generator counts the boundaries that pass twice in
each group, and the testbench compares the drops inside the group's segments
with that count once its outputs have drained.

4. Bad inputs
=============

``tests/cases`` holds vector sets that contain one deliberate error each, so
that the testbench is seen to fail. Each must end with ``BENCH FAIL``. They are
rebuilt with ``python3 model/make_vectors.py --out tests/cases --bad``.

=====================  ======================================================
Case                   Error
=====================  ======================================================
bad_identification     expects bit 0 of ``IDENTIFICATION`` inverted
bad_payload_address    expects the last payload beat 64 bytes too high
bad_stall_limit        allows no ``seg_ready`` drop for a page boundary whose
                       two writes rotate by different amounts
=====================  ======================================================

They are run as ``+test=NAME +vectors=tests/cases``.

5. Not checked
==============

The cases below are not checked by the testbench.

* An interrupt event in the same cycle as the clear of its bit, because the
  bench cannot place an AHB write on a given core cycle.
* The exact delay of ``irq``. The level is checked 10 ``ahb_clk`` cycles after
  the last change of status or enable.
* The data written by a segment with a length error, which is unspecified.
  Its context update, counters and interrupt are checked.
* ``STATUS[1]`` while a segment waits in front of a full ring.
* HEADER_BYTES other than 128. The model and the generator take
  ``--header-bytes``, but the vectors in the repository are for 128.
* Whether the boundary prediction takes a write that ends exactly on a page
  end as fitting the page or as split there. For an in-order segment both
  give the same first write length and second rotate amount. For an
  out-of-order segment the first write length differs, but such a segment
  places nothing and the aligner only drops its beats, so no port can show
  the difference. The surviving mutant of the fit test (bit 0 of the placed
  byte count stuck at 1 in the sum with the offset) changes only this choice
  and is equivalent.
* Whether the response registers of the register file load during core
  reset. The mutant that drops ``reset_n`` from their load survives and is
  equivalent, because an acknowledge that has been raised stays up through
  the reset, so ``take`` is high in reset only while no acknowledge is up,
  and every load in reset is followed by another load at the take after the
  release, ahead of the acknowledge that the bridge samples. The assertion
  ``acknowledge_held`` fails ``core_reset`` when the acknowledge falls early.
* A boundary whose two writes rotate by the same amount, where the write
  after it ends inside the beat that holds the boundary. That beat passes the
  rotator twice and can cost a ``seg_ready`` drop, as the Witten-RPA block
  specification, section 3.3, allows. The groups of ``pages`` leave this case
  out, so its drop count is bounded only by the one drop per page boundary of
  the first part of the run.

6. Planned tests
================

The cases below belong to parts that are not built yet. Their rules are in
the block specification (section 7.3 for the LEF, section 11 for the storage
revision), and each will get a run or a check when its part exists.

======  ======================================================================  =============================
Case    Test                                                                    Part
======  ======================================================================  =============================
S1      segment A of flow F holds a 24-byte PDU header, segment B of F follows  storage run ``pdu_order``
        two cycles later; B's record and payload must use A's PDU update
S2      a PDU header cut by a segment end, 10 bytes in one segment and 14 in    storage run ``pdu_cut``
        the next; both parts reach the header stream and the payload closes
S4      no M7 obstruction inside the reserved band of the delivered LEF, and    hand-off LEF check
        M7 obstructed outside it
S5      a data PDU of 65,536 bytes with a 24-byte header (length 65,560) is     storage run ``pdu_limits``
        reported and ends split for its flow, no data byte is taken as a
        header
======  ======================================================================  =============================

7. Storage revision
===================

7.1 Bench and model
-------------------

The storage revision is verified with the same testbench and checks, from
vectors that the model makes under the rules of the block specification,
section 11. The model gains those rules behind a revision option, and the
storage vectors are written with the command below.

.. code-block:: sh

   python3 model/make_vectors.py --out tb/vectors_storage --revision storage

PDU headers cannot be hashed bytes, so the storage vectors add a fifth file of
header bytes. Each entry names a segment, a byte index and up to 128 bytes
(header, digest and padding) that replace the hashed bytes there. Every other
byte is the hash of the base. The segment file also carries, for each
segment, ``k1`` and ``R`` of the block specification, section 11.9. Each run
is ``+test=NAME +vectors=tb/vectors_storage``.

Every check of section 2 applies, with the changes below.

* Record lines are compared as in the base, PDU record lines included. Lanes
  of a PDU record line that lie outside the segment are not compared.
* The first payload beat of a segment comes at most ``13 + k1`` cycles after
  its first beat when the write streams have not been held, and at most 18
  cycles when ``s + H + R <= 319``.
* ``FIGURE latency_cycles`` is the largest latency over the segments with
  ``s + H + R <= 319``. Segments beyond that bound start with more PDU header
  bytes than 18 cycles can carry, and are checked against ``13 + k1`` only.
* ``seg_ready`` drops inside segments are not counted against the page
  boundaries in runs that hold two removed runs in one beat or fill the PDU
  record slots.
* The context entries read back, the storage counters and
  ``PDU_INTERRUPT_STATUS`` match the model.
* A segment can be marked so that its first beat must be taken in the cycle
  after the last beat of the segment ahead of it (full rate), or must not be
  (a hold). The bench also counts the cycles in which marked first beats are
  offered and not taken, and ``PDU_HOLD_COUNT`` must rise by that count
  between its snapshot and a read that asks for it. Such a read may also
  give the count that the bench must see.

7.2 Runs
--------

Twelve storage runs are defined, the most allowed in one bench list. Each
passes when its last line is ``BENCH PASS``. The last two come from the fifth
design review.

=================  ==============================================================  =========================================
Run                Stimulus                                                        Pass criterion beyond section 7.1
=================  ==============================================================  =========================================
pdu_workload       36 segments of 1,500 to 9,000 bytes on 8 flows, the same flow   ``FIGURE throughput_gbps`` at least 535,
                   back to back at times, random start lanes and header lengths,   ``FIGURE latency_cycles`` at most 18,
                   data PDUs of 4,096 data bytes with 24-byte headers, flows       ``PDU_HOLD_COUNT`` 0
                   seeded at a PDU start, ``seg_valid``, ``pw_ready`` and
                   ``hw_ready`` always high
pdu_latency        256 segments over start lanes 0 to 63 and header lengths 0 to   ``FIGURE latency_cycles`` at most 18
                   HEADER_BYTES, each with a PDU header in its first 64 placed
                   bytes and ``R`` up to ``319 - s - H``, offsets just below a
                   page end, then 16 segments beyond the bound (a run of
                   24-byte responses ahead of data)
pdu_lanes          a PDU header starting at every lane 0 to 63 of a middle beat,   model match, every PDU record line
                   for removed lengths 24, 28 (header digest), 32 and 64
                   (padding), 72 and 128, so that headers end in the same beat,
                   at its last lane and in the next beats; the common header
                   split across two beats at every lane from 57 to 63
pdu_cut            S2 of section 6; a 24-byte header, a 32-byte one with padding   model match, CUT then SPLIT with
                   and a 72-byte one cut at every split point from 1 to E - 1,     ``continued``, entries in use in
                   common header cut at 1 to 7 bytes, a header cut over three      ``PDU_STATUS``, TABLE_FULL and split
                   short segments, the next segment sent out of order first, a     ended on the 17th flow, CUT, CUT then
                   context write that frees an entry, 17 flows cut at once; a      TABLE_FULL with two entries free,
                   full table with two entries freed in its middle and three cuts  ``PDU_STATUS`` back to 0 after the
                   back to back; 16 resumes of cut headers queued behind a         resumes, a CUT record without removed
                   1,500-byte segment and 18 more long segments; then zero-length  bytes, ``pdu_count`` 1 and the entry kept
                   segments that resume a cut data PDU header at a beat boundary   for the zero-length segments
                   (s + H a multiple of 64), cut after 1 to 12 bytes and sent 0
                   to 15 cycles behind the cutting segment, with controls off the
                   boundary
pdu_limits         S5 of section 6; PLEN of 65,535 (count at its largest),         model match, status codes, no data
                   65,536, 65,560 and 0xFFFF_FFFF; HLEN 7, PDO below HLEN plus     byte read as a header, bytes after the
                   digest, PLEN below PDO, data digest with data, 97 delivered     header placed
                   bytes, an unsplit segment on a flow with split on; each
                   followed by more segments of the flow
pdu_order          S1 of section 6; back-to-back segments of one flow with PDU     model match, ``PDU_HOLD_COUNT`` above
                   headers in their last two beats, in their first six beats and   0, ``FIGURE latency_cycles``
                   in one-beat segments, at spacings 0 to 6; PDUs of 128 to 512
                   bytes so that headers are parsed at the queue head; other
                   flows in between
pdu_context        context reads and writes of a flow issued 0 to 23 cycles        both orders accepted, never one of the
                   before and after a segment of that flow whose PDU update comes  two updates alone, entry freed by the
                   late, a write of ``pdu_count`` 0 during traffic, reseeding      write, every entry of the sixteen
                   with a pending cut header; flows 3200 to 3215 (one row in all   flows read back as the model's
                   sixteen banks) seeded and updated twice, then read back
pdu_records        PDU records against segment records in order, ring of 1 and 4   records and counters match, waits inside
                   slots with PDU records, ``hw_ready`` low for 200 cycles under   segments only while slots or the ring are
                   PDU traffic, 24-byte responses back to back (two removed runs   full
                   in one beat), PDUs closer than 256 bytes filling the PDU
                   slots; then a header with digest at lane 56 of beat k, k swept
                   from 112 to 159, with ``pw_ready`` low until the staging
                   buffer is full, so that a record's second line is still queued
                   (review P3)
pdu_reset          ``core_rst_n`` with cut entries pending and PDU updates         cleared state and ``pdu_count`` 0 after
                   queued, ``ahb_rst_n`` during a ``PDU_CONTROL`` write, reset     reset, reset values, ERROR at 0x098,
                   values and access types of the storage registers, unused        0x09C and 0x0B4 to 0x0FC, ``irq`` from
                   offsets, both interrupt pairs, ``IDENTIFICATION`` unchanged;    the second pair, ``irq`` low for two
                   ``ahb_rst_n`` asserted three times for eight cycles with        ``ahb_clk`` edges after each release
                   ``SPLIT_ENDED`` pending and enabled, released at three phases   and back afterwards
pdu_random         192 segments on 16 flows carrying random PDU streams (24 to     model match
                   65,535 bytes, header digest and padding at random, 3% bad
                   headers), random cuts, 10% out of order, random gaps and
                   backpressure
pdu_s1_hold        review P1; segment A of a flow with 128-byte PDUs whose         model match, ``FIGURE latency_cycles`` at
                   headers start at lane 20 of beats 15, 17 and 19 of 20, so that  most 18; every B within 18 cycles, and
                   the third finds the parsed-header queue full; segment C of the  the run fails if backpressure has turned
                   same flow right behind it; then the same with 320-byte PDUs at  the latency check off before a B; B not
                   beats 8 and 13 of 14, where the head holds the parser; then 22  taken in the cycle after A's last beat
                   pairs in which segment A holds a short PDU header at lane 57    behind a short header, also after idle
                   to 63 of its second-to-last beat and one more header start in   cycles; B taken in that cycle behind
                   its last beat, with segment B of the same or another flow       every header at lane 57 to 63 whose PDU
                   right behind it; then 22 such pairs with ``seg_valid`` low for  runs past A; behind a header that the
                   1 to 3 cycles ahead of A's last beat (PLEN 30 to 70, lanes 57   head parses, B taken exactly in cycle
                   to 63); then pairs in which A holds one data PDU header and B   ``6 + k + w`` (``w`` = 1 when A's read
                   of 1,000 bytes follows right behind A: at lane 57 to 63 of A's  waited for its slot) or right after A;
                   second-to-last beat with PLEN 256 to 4,000 and A of 11 to 40    both values of ``w`` seen; behind a
                   beats (fifteen pairs); in A's second-to-last beat with PLEN 96  header in beat 5 parsed at the input, B
                   to 200 (three pairs); in beat ``k`` = 0 to 5 of A with PLEN     no later than that; ``PDU_HOLD_COUNT``
                   1,000 or more, where the head parses it unless the header's     rising by the cycles in which B waits
                   position is known before its beat passes the input (A of 2      (exact behind the head-parsed headers
                   to 14 beats, B of the same or another flow)                     from five beats of A on, 1 behind PLEN
                                                                                   96 to 200, 0 behind headers at lane 57
                                                                                   to 63)
pdu_dense_rate     review P2; 96 segments of 1,500 bytes on their own flows, each  ``FIGURE throughput_gbps`` at least 535
                   with three PDUs of 512 bytes and 28-byte headers at lane 54 of
                   beats 0, 8 and 16, both write streams always ready
=================  ==============================================================  =========================================

7.3 Base runs on the storage revision
-------------------------------------

The eleven runs of section 3 run unchanged on the storage RTL, from the base
vectors with ``PDU_CONTROL.ENABLE`` left at 0. They are a second bench list
of the same top in the storage revision's sign-off configuration, because one
list holds twelve runs at most. Their only expected difference is
``FIGURE latency_cycles``, which is two cycles higher than on the base RTL.

7.4 Bad inputs
--------------

Three storage vector sets contain one deliberate error each, and all must end
with ``BENCH FAIL``.

=====================  ======================================================
Case                   Error
=====================  ======================================================
bad_pdu_count          expects ``pdu_count`` one higher after a segment with a
                       PDU header
bad_pdu_first_lane     expects ``first_lane`` of a PDU record one lane higher
bad_pdu_record_line    expects line 2 of the record whose header beat is held
                       at the head (k = 126 of the record-hold sweep) shifted by
                       one byte
=====================  ======================================================

7.5 Not checked
---------------

The cases below are not checked by the storage runs.

* The exact cycle of the next first beat behind a header that the input
  parses late in its segment. ``pdu_s1_hold`` bounds it by the head's cycle
  behind a first header in beat 5, and checks the exact cycle only behind
  headers that the head parses.
* Whether the next segment waits at C1 behind a header that the head parses
  in a beat that it passes twice, or while it waits for a record slot. Such
  a segment is taken before the update is queued (block specification,
  section 11.6). No run marks such a pair, and the latency check of every
  segment without backpressure is the only check that reads it.
* The header digest, which the block delivers and does not check.
* How often the cut-header table fills under real traffic. Its size rests on
  the estimate of the block specification, section 11.5, and the runs check
  only the behaviour when it is full.
* The timing of the aligner's write-end count, which is a matter for the
  placed slack of the boundary prediction path.
* Three mutants survive the runs. The register file's response load without
  ``reset_n`` is equivalent, as in the base (section 5). Bit 14 of the
  tracker's record count stuck at 0 needs 16,384 PDU records in one segment,
  and a segment of at most 65,535 bytes with headers of PLEN 8 or more makes
  at most 8,193. The cut table's test for two free entries matters only when
  a cut write is still in flight as the head decides another cut, which the
  S1 hold appears to exclude. A monitor on the ten runs saw no head decision
  in the cycle after a cut write in about 3,250 decisions, which is evidence
  and not a proof.
* A segment whose last beat holds two PDU header starts. The second is
  found too late for the S1 hold, so the next segment of any flow waits at
  C1 instead, and its first write left after 19 to 21 cycles in seven cases
  run outside the bench (section 11.6 of the block specification lists it as
  an exception). ``pdu_order`` and ``pdu_latency`` hold such segments, but
  none has a segment taken right behind it, so the bench's exemption for that
  segment is never used.
* The latency of segments after write-stream backpressure. The latency check
  turns off for the rest of a run at the first cycle of backpressure, so
  ``pdu_records`` and ``pdu_random`` check no latency, and only the segments
  B of ``pdu_s1_hold`` are marked so that a run fails when they go unchecked.
* Other vector seeds. The committed vectors use one seed. Runs outside the
  bench with seeds 2 to 9 first found three misses, and each was traced:

  ============================  =================================================
  Case                          Cause and fix
  ============================  =================================================
  Seed 4 ``pdu_workload``,      The PDU tracker handed no header to the input side
  hold count 5 (also seed 7     when its scout dropped a header in the cycle in
  ``pdu_order``)                which the head decided it. The scout is now
                                replaced in that cycle too, and the hold count
                                reads 0.
  Seed 5 ``pdu_cut``, 16        The page bubble of the segment before fell on beat
  cycles against 15             ``k1``. The bench now counts ``13 + k1`` from the
                                cycle in which beat ``k1`` was taken, as section
                                11.9 of the block specification counts it.
  Seed 7 ``pdu_cut``, 15        A first write of at most one beat that ends with
  cycles against 14             the segment closes at the segment's last pass. The
                                vector generator now allows the extra cycles.
  ============================  =================================================

  With the fixes, seeds 1 to 9 pass every storage run except seed 5
  ``pdu_latency`` (19 cycles over 18 for a beat with three header starts at
  ``s + H + R = 259``). The bench's latency check asks 18 cycles of such a
  beat, where section 11.9 allows 20, so that run stays a listed miss of
  the check and not of the design. Without the simulator seed that the
  sign-off passes, seed 5 ``pdu_random`` also read 22 cycles on a segment
  whose beat ``k1`` the bench's own input gaps took 10 cycles late; that
  case was not traced further. These runs were made outside the bench on the
  fixed revision, and mutants and coverage were not run on those seeds.
