.. ============================================================================
.. hp37_head_parse_lanes.rst : next first beat behind late-lane first headers
.. ============================================================================

=========================================================
Run hp37: next first beat behind late-lane first headers
=========================================================

1. Cause
========

The block specification, section 11.6, decided which first PDU headers the
queue head parses by the beat in which the header starts. A header that
starts at lane 57 to 63 has its 8-byte common header end in the next beat,
and that beat passes the input register after the header's position is
known. Such a header in beat 4, or in beat 5 after a read-slot wait, is
therefore parsed at the input, and the next first beat is not held until
cycle ``6 + k`` or ``7 + k``.

2. Run
======

Run hp37 is the ``pdu_s1_hold`` run of the storage bench at ``d8d5525``,
built by ``signoff run --only bench`` from a copy of the patched sources
outside the repository. In the copy, the run's pairs were replaced by pairs
with A's only header at lane 57 to 63 of beat ``k`` = 3, 4 or 5, A of
``k + 2`` to 10 beats and PLEN past A's end, and B of the same flow or of
another. Every second A was preceded by one idle cycle, so that both read-slot
phases occur. The hold counts were not measured, and the bench's two cycle
checks printed instead of failing. The bench then ended on its own rule that
both phases must be seen among the measured pairs, as expected with hold
counts off. Records and payload matched the model in every pair.

The table gives the cycle of B's first beat, counted from A's first beat.
The last column is what section 11.6 gave before the change,
``max(6 + k + w, B)`` for a head-parsed header and at most that for the
others.

=====  ==========  ========  ===================================  ==========
k      Wait ``w``  A beats   B taken                              Old text
=====  ==========  ========  ===================================  ==========
3      0           5 to 9    9                                    9
3      1           5 to 10   10                                   10
4      0           6 to 10   8 (A of 6 to 8), else right behind   10
4      1           6 to 10   11                                   11
5      0           7 to 10   right behind A                       11, bound
5      1           7 to 10   9 (A of 7 to 9), 10 (A of 10)        12
=====  ==========  ========  ===================================  ==========

Beat 3 and beat 4 after the wait behave as written, because their common
headers end in beats 4 and 5. Beat 4 without the wait and beat 5 with it are
parsed at the input, and B is taken in cycle 8 or 9, or right behind A.

3. Change
=========

Section 11.6 now decides the head's share by the beat in which the common
header ends (beat 4, or beat 5 after the wait), and counts ``6 + k`` and
``7 + k`` from the beat in which the header starts. No RTL, bench or layout
changed.

4. Not checked
==============

The probe pairs are not part of the bench. The exact cycles of section 11.6
are still checked only for headers at lanes 0 to 40 (verification plan,
section 7.2), and the input-parsed cases above remain bounded rather than
exact (verification plan, section 7.5).
