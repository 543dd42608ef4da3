.. ============================================================================
.. r32_recorded_signoff.rst : recorded run r32 with the S1 hold mends, and its base sign-off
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

The resumed run repeated r31's swap: 501 cells changed threshold (353 SLVT
in the block), setup went from -44.4 ps to +12.3 ps at SS and hold stayed at
+3.1 ps. Its base sign-off then failed:

::

    SIGNOFF FAIL witten_rpa-base (not signed off): 25 passed; failed: routing, drc, lvs

The routing check found 36,362 violations on the final database, among them
25,228 minimum-area and 11,089 corner-spacing errors on M2 to M6. DRC found
24,379 V1 enclosure errors and LVS 14 database wires missing from the GDS.
The first route had ended with none of them. The sign-off's routing note
named the cause: ``extract_parasitics`` drops the database's wire patches,
and the swap of ``c73b32a`` extracted and then wrote its database, so every
patch was lost. Commit ``a5fe0c1`` moves the extraction into
``flow/extract.tcl``, a session of its own that writes no database. The other
25 checks, timing among them, passed on the patchless database; its figures
are not used anywhere.

The clone was moved to ``a5fe0c1`` and the same command was started a third
time at 05:16, at four threads (``THREADS=4``), so that it could run beside
the clean recorded run r33. No stage up to the route ran again. Its result
is in section 3.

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

3. Result at a5fe0c1
====================

The third start kept the first route's database and ran the extraction,
the swap, the final stage, the views, the sign-off and the own checks. The
swap gave the same 501 cells, +12.3 ps of setup and +3.1 ps of hold, and the
final database kept its wire patches:

::

    SIGNOFF PASS witten_rpa-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ==================================
Figure (base, sign-off)                 Value
======================================  ==================================
Setup, worst at any corner and mode     +5.0 ps at SS (output pw_data[507])
Hold, worst at any corner and mode      +1.5 ps at FF (input seg_data[492])
Core-register setup at SS               +12.3 ps (byte rotator)
Power at TT (workload)                  176.8 mW
Static IR drop                          1.10% on VDD (7.72 mV), 0.92% on VSS
Cell area                               13,198.9 um2
Wire length                             1,089,097 um
Clock-pin slew at TT                    49.4 ps (limit 60)
Port-register skew (sign-off bound)     22.7 ps core_clk, 2.7 ps ahb_clk at SS
Mutants                                 29 of 30 (96.7%); control 19 of 20
Coverage                                lines 100%, branches 99.74%
======================================  ==================================

Every sign-off figure equals r31's. The flow's final report gives the
context update loop +23.7 ps at SS.

The own checks on the final database:

* four-state netlist after reset, SLVT share (353 cells, 0.4%), scan shift
  (16 chains, 17,517 flops), floorplan (44.42% against 44.44%) and the
  hand-off LEF pass;
* the port-register skew fails the plan's 30 ps: the spread at SS is
  28.2 ps (seg), 43.4 ps (pw), 30.0 ps (hw) and 5.7 ps (ahb), and at FF
  18.6, 28.8, 19.5 and 4.5 ps;
* the views carry the arcs from ``core_rst_n`` to ``seg_ready``,
  ``pw_valid`` and ``hw_valid`` and from ``ahb_rst_n`` at both corners.

The storage revision's floorplan check failed on 64.42% starting
utilization against 48%, so it was not taken into the tree and route. Its
sign-off therefore failed: lock, design, size, bench (16 of 16), coverage
and mutants (96.7%, the three survivors of the verification plan) passed,
the placement and slack misses stood open in their pending rows, and every
check that reads the final database failed for want of it. The placed
databases of both revisions compared equal.

4. Not run or not read
======================

The stages after the route ran at four threads in the third start, and
those up to the route at 14 in the first; a clean run of ``a5fe0c1`` at one
thread count is run r33. The storage revision has no routed figure.
