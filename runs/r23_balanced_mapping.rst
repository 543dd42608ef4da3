.. ============================================================================
.. r23_balanced_mapping.rst : recorded run with balanced logic mapping
.. ============================================================================

==============================================================
Run r23: recorded run with the balanced logic mapping
==============================================================

1. What was run
===============

Run r23 is ``make signoff RECORD=1 THREADS=8`` in an untouched clean clone of
commit ``d242315``, beside the locked limits. It differs from r21 (commit
``8b12de9``) in the logic mapping of the base (``flow/abc_delay.script``,
section 5 of the r21 record) and in the report groups of the context loop and
the bank select. The storage revision is the patch of commit ``a4c7dc2``,
mapped with yosys's default script. Run r22, the same run on commit
``b6e4656``, was stopped in placement because the storage revision's
placement would have failed at 100.1% of the free area. CI passed on
``d242315`` with 14 of 14 steps in 72 minutes (run ci23, beside r23).

2. Placement and the tree
=========================

The table compares the stages with r21, all at SS in functional mode.

===============================  ========================  ========================
Stage (SS)                       r21 (``8b12de9``)         r23 (``d242315``)
===============================  ========================  ========================
Cells synthesized                72,930                    73,557
Placement WNS                    +5.7 ps                   +5.1 ps
Tree repair WNS, TNS             -12.3 ps, -20.3 ps        -1.6 ps, -1.8 ps
Hold buffers at tree repair      not read                  3,922
Global route WNS, TNS            -29.9 ps, -86.8 ps        -30.9 ps, -735.8 ps
Global route overflow            0                         0
Hold buffers at global route     1,211                     1,308
Context loop at global route     +21.1 ps (e6)             +29.8 ps
Seg in at global route           -29.9 ps                  +8.2 ps
===============================  ========================  ========================

The balanced mapping took the segment input from the worst group to +8.2 ps
at global routing. The context update loop gained only 8.7 ps there, against
+204 ps on the netlist with ideal clocks, so the loop's remaining delay lies
in its wires from the sixteen banks and the bypass registers, not in the
depth of its logic. At placement the loop read +77.1 ps and after the tree
+63.0 ps.

The tree's report on r23's tree database (placement parasitics) is given
below. The new netlist placed the port registers closer together, so the
early-leaf step added 7 delay buffers (787 in e5) and the port-register step
none.

=========================================  ===================================
Figure (r23 tree database)                 Value
=========================================  ===================================
core_clk registers at SS                   min 328.2, p10 346.0, median 358.5,
                                           p90 371.6, max 393.8 ps
SRAM clock pins at SS                      352.2 to 400.1 ps
Worst clock-pin slew at TT                 61.2 ps, 3 of 21,768 pins over 60
Port-register spread at SS                 seg 37.2, pw 54.4, hw 69.8,
                                           ahb 6.4 ps
=========================================  ===================================

3. Routing and the ECO stage
============================

Detailed routing started from a global route with no overflow and ended at 0
violations after the stubborn-tile passes (33,761, 5,605 and 4,052 in the
first three iterations), in 2 hours 9 minutes at 8 threads with a peak of
34.5 GB. r21 had reached 0 violations in 65 minutes. The cause of the
difference was not traced.

The routed database, extracted, read -67.7 ps (TNS -5.55 ns, 822
endpoints) and -1.3 ps of hold, where r21 read -66.3 ps. The worst groups
moved from the segment input (-1.0 ps now) to the header rotator (-31.3 ps)
and the staging buffer's pair gate enables (-28.7 ps). The ECO stage repaired
setup to +21.7 ps against its 25 ps margin by 129 buffers, 17 pin swaps and 3
clones, and hold with 333 buffers, changing 928 nets.

======================================  ===========  ===========
Group, routed and extracted (SS)        Routed       Global route
======================================  ===========  ===========
Header rotator                          -31.3 ps     +1.6 ps
Gate enables                            -28.7 ps     -13.9 ps
Segment input                           -1.0 ps      +8.2 ps
Context update loop                     +33.1 ps     +29.8 ps
Bank select                             +126.6 ps    +174.1 ps
Boundary prediction                     +285.1 ps    +299.3 ps
Byte-enable mask                        +114.6 ps    +123.6 ps
======================================  ===========  ===========

4. State of the run
===================

The ECO stage routes the whole block again from its guides. That route went
through 33,615, 5,480, 4,081 and 156 violations in its first four iterations,
as many as the first detailed route had, and then held between 4 and 12 in
each of the next 29 repair passes without converging. r20's ECO route
(eco20b) had needed 28 iterations to reach 0. The run was stopped after 3
hours 32 minutes of ECO route, before the session ended, so the final stage,
the views, the sign-off and the project's own checks of r23 were not run,
and no sign-off figure of r23 exists. The storage part of the run had not
started either. The storage figures of commit ``d242315`` are those of CI
run ci23.

5. What follows
===============

The routed and repaired figures point at the next changes. The header
rotator and the staging buffer's pair gate enables are the worst routed
groups, and the ECO repair reached +21.7 ps on them, so the next recorded
run is expected to close setup if the ECO route keeps that margin, as
eco20b lost 13 ps to its new routes. The ECO route of the whole block now
takes as long as the first route, which puts a recorded run at about eight
hours. A route of the changed nets only, or a smaller rip-up around them,
is the change that would make a recorded run fit in one working session.
