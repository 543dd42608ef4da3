.. ============================================================================
.. r34_r36_storage_hold.rst : storage S1 hold mends, checked and placed
.. ============================================================================

=======================================================
Runs r34 to r36: storage S1 hold mends, placed
=======================================================

1. Cause
========

Three faults of the storage revision's S1 hold (block specification, section
11.6) were found in simulation on the patch of ``ccb1451``.

* A header at lane 59 to 63 of a segment's second-to-last beat was judged by
  lanes 0 to 4 of the input register, where bits 15:8 of its PDU length lie,
  even when that register held no beat because the sender had held
  ``seg_valid`` low ahead of the last beat. A stale nonzero byte there marked
  a short PDU as long, and the next first beat was taken at once. Its
  segment then waited at C1, with 19 cycles of latency in one case.
* For the same lanes the length byte is at the port in the cycle that decides
  the hold, and the hold read it only a cycle later. Every such segment lost
  one input cycle under the full-rate conditions of section 11.10, which
  section 11.10 listed as a miss of the rate.
* Behind a header that the queue head parses, the hold lasted until the
  segment's PDU update was queued, so the next first beat came in cycle
  ``8 + k`` or ``9 + k`` for a header in beat ``k``.

2. Fix
======

Commit ``32e525c`` changes only ``eco/storage.patch``.

* The hold reads the length byte of a header at lane 59 to 63 at the port
  (``seg_data`` lanes 0 to 4) in the cycle in which the last beat is taken,
  and never from an empty input register.
* Behind a header that the head parses, the hold ends in the cycle of the
  parse when the header's PDU length, taken straight from the head window or
  from the parsed-header queue entry, reaches past the segment end, and the
  segment stays released until its update is queued in the next cycle. The
  next first beat is taken in cycle ``6 + k``, or ``7 + k`` when the
  segment's context read waited for its slot.

Each fault has a check in run ``pdu_s1_hold`` that fails on the unmended
patch. The runs below were made outside the bench with the unmended RTL and
the new checks.

=============================================  ==================================
Check                                          Unmended patch
=============================================  ==================================
Paused last beat, 22 pairs at lanes 57 to 63   B taken at once in all 16 pairs at
                                               lanes 59 to 63
Full rate at lanes 57 to 63, 15 pairs          one cycle lost in all 9 pairs at
                                               lanes 59 to 63
Exact cycle behind a head-parsed header        40 of 53 pairs missed it (cycle
                                               12 against 10, for example)
=============================================  ==================================

Run r34 placed the revision of ``32e525c`` and showed a new input path,
``seg_valid`` to ``ingress_ready`` at -273.3 ps, through the take of the last
beat, the port byte and the whole cover test::

    seg in                     -273.3  seg_valid -> ingress_ready$_SDFF_PN0_/D

The take matters only in the cycle in which the last beat is taken, and there
the port byte is present, so commit ``37c6aab`` drops it from that path and
lets the port byte pick one of two covers formed ahead from registers. Run
r35 placed it with the port byte's own path at -202.5 ps, through the cover,
the open-segment mask and the hold::

    seg in                     -202.5  seg_data[32] -> ingress_ready$_SDFF_PN0_/D

Commit ``bf408d1`` forms the hold for both readings of the byte and lets the
byte pick one last, and run r36 placed that.

3. Runs
=======

Each run is ``make floorplan storage-synth``, ``make place storage-place``,
``make storage-compare``, ``make storage-check-floorplan`` and
``PART=storage bash scripts/signoff.sh``, each in an untouched clean clone
with an empty build folder, at ``THREADS=8 STORAGE_THREADS=6`` (r34, commit
``32e525c``), ``THREADS=6 STORAGE_THREADS=8`` (r35, commit ``37c6aab``) and
``THREADS=4 STORAGE_THREADS=10`` (r36, commit ``bf408d1``).
The base was built only to placement, because its RTL, scripts and
constraints are those of r33, which signed it off. Its placement repeated
r33's figures (+18.7 ps setup, +2.5 ps hold, context loop +87.8 ps, 73,666
cells).

The table gives the storage revision's figures before and after.

=============================  ==========  ==========  ==========  ==========
Figure (storage)               r33         r34         r35         r36
=============================  ==========  ==========  ==========  ==========
Cells synthesized              105,595     106,480     106,429     107,272
Flops                          24,635      24,639      24,639      24,639
Cell area (um2)                14,904.7    14,964.9    14,963.9    15,039.9
Starting utilization           64.42%      64.67%      64.66%      64.90%
Placed setup at SS             -664.4 ps   -663.9 ps   -660.1 ps   -668.6 ps
Worst clock-gate enable        -621.1 ps   -636.4 ps   -582.4 ps   -595.6 ps
Context update loop            -228.4 ps   -257.6 ps   -340.8 ps   -263.7 ps
Segment input to ready         not listed  -273.3 ps   -202.5 ps   -21.3 ps
Placed hold at SS              +2.4 ps     +2.5 ps     +2.5 ps     +2.5 ps
=============================  ==========  ==========  ==========  ==========

The RTL of the context loop is the same in all four runs, so its spread of
112 ps comes from the placement, which differs with the netlist and the
thread count. The worst clock-gate enable is the update queue's gate in r33
to r35 and the PDU parser's gate in r36. In r36 the segment input path starts
at ``seg_valid`` (the take and the lateness terms that the hold had before
these mends), and the port byte's path is off the list::

    seg in                      -21.3  seg_valid -> ingress_ready$_SDFF_PN0_/D

The storage sign-off passed design, size, bench (16 of 16, 539.1 Gb/s and
16 cycles in the workload), coverage, mutants (96.7% of all and 90.0% of
control mutants, with the three survivors that the verification plan lists)
and record in all three runs. Its lock check had nothing to compare in the
clones, and passed when the same function checks were run in the working
checkout on each commit. In r36 the starting utilization is 64.90% (72.3%
with the placement's repair cells). The placed databases of both revisions compared
equal in outline, rows, tracks, pins and their order, macros, supply and M7
groups. The floorplan check failed on the starting utilization, as in r33.

4. Not run or not read
======================

No run built the base past placement or the storage revision past
placement, so every check that reads a final database failed for want of it,
and the storage sign-off cannot pass. The two new paths into ``seg_ready``
(the port byte and the head side's length compare) were read at placement
only. CI was not run on this machine for these commits.
