.. ============================================================================
.. r32_recorded_signoff.rst : recorded run r32 with the S1 hold mends
.. ============================================================================

=======================================================
Run r32: both revisions with the S1 hold mends
=======================================================

1. Run
======

Run r32 is ``make signoff RECORD=1 THREADS=14 STORAGE_THREADS=1`` in an
untouched clean clone of commit ``2129fea``, beside the lock, started at
20:46. Its base RTL is r31's, and its storage patch carries the S1 hold
mends: ``PDU_HOLD_COUNT`` counts the last cycle of each hold, and a header
at lane 57 or 58 of the second-to-last beat with a PDU of 256 bytes or more
no longer holds the next first beat.

Every stage of the base up to the route repeated r31 exactly:

=========================  ==========  ==========  ==========  ==============
Stage (base)               Setup SS    TNS         Hold        Other
=========================  ==========  ==========  ==========  ==============
Synthesis                                                      73,666 cells
Placement                  +18.7 ps    0           +2.5 ps     loop +87.8 ps
Tree and its repair        +0.6 ps     0           +4.7 ps     loop +64.8 ps
Global route               +4.5 ps     0           +8.2 ps     loop +36.4 ps
First route                                                    0 violations
=========================  ==========  ==========  ==========  ==============

The route took 34,016, 5,019, 3,797, 133, 3 and 0 violations in its six
passes, as in r31. The threshold swap then stopped at once:

::

    Error: eco_vt.tcl, 25 cannot read file build/base/6_route.spef.

The swap read the first route's extraction from a file that only the ECO
repair wrote. r31 had found the file, because its repair ran before it
stopped, so the fault showed only in a clean run. Commit ``4f573b9``, a child
of ``2129fea`` on its own branch (``c73b32a`` on the main line), makes the
swap extract its source database itself. The clone was moved to that commit
and the same command was started again at 02:37. The content stamps keep
every stage up to the route.

2. Storage revision
===================

The storage revision synthesized to 105,595 cells, 24,635 flops and
14,904.7 um2 and was placed beside the base at one thread: -664.4 ps of
setup at SS (the context loop -228.4 ps) and a design utilization of 77%
with the placement's repair cells. Its floorplan check and sign-off come
after the base's in the run. The function checks of the revision with the
bench's new S1 hold pairs were run apart on commit ``8d8a0c7`` (run
s32-function): lock, design, bench (16 of 16, 539.1 Gb/s, latency 14 to 18
cycles), coverage (lines 99.57%, branches 98.97%) and mutants (96.7%) pass.

3. Not run or not read
======================

The resumed run had not reached the swap's result when this record was
written. The swap, the final database, the views, the base sign-off, the own
checks on the final database and every storage step after placement have
no figure here.
