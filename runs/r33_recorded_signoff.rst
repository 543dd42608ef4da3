.. ============================================================================
.. r33_recorded_signoff.rst : recorded run r33, both revisions in one clean run
.. ============================================================================

=======================================================
Run r33: both revisions in one clean run
=======================================================

1. Run
======

Run r33 is ``make signoff RECORD=1 THREADS=14 STORAGE_THREADS=1`` in an
untouched clean clone of commit ``a5fe0c1``, with its build folder empty,
started at 05:15 and not resumed. Its base RTL and storage patch are r32's;
the flow differs from r32's first start only in the threshold swap, which
reads an extraction that ``flow/extract.tcl`` writes in a session of its
own. Recorded run r32 was run at the same time, resumed at the same commit at
four threads after its route, and used the CPU beside r33 until 06:25.

=========================  ==========  ==========  ==========  ==============
Stage (base)               Setup SS    TNS         Hold        Other
=========================  ==========  ==========  ==========  ==============
Synthesis                                                      73,666 cells
Placement                  +18.7 ps    0           +2.5 ps     loop +87.8 ps
Tree and its repair        +0.6 ps     0           +4.7 ps     loop +64.8 ps
Global route               +4.5 ps     0           +8.2 ps     loop +36.4 ps
First route                -44.4 ps                +3.1 ps     0 violations
Threshold swap             +12.3 ps    0           +3.1 ps     501 cells
Final                      +12.3 ps    0           +3.1 ps     loop +23.7 ps
=========================  ==========  ==========  ==========  ==============

The route took 34,016, 5,019, 3,797, 133, 3 and 0 violations in its six
passes, in 83.6 minutes at 14 threads with a peak of 37.0 GB. The swap
changed 501 cells (353 SLVT in the block). The final DEF and netlist are
byte for byte those of r32's third start.

2. Base sign-off
================

::

    SIGNOFF PASS witten_rpa-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ==================================
Figure (base, sign-off)                 Value
======================================  ==================================
Setup, worst at any corner and mode     +5.0 ps at SS (output pw_data[507])
Hold, worst at any corner and mode      +1.5 ps at FF (input seg_data[492])
Power at TT (workload)                  176.8 mW
Static IR drop                          1.10% on VDD (7.72 mV)
Cell area                               13,198.9 um2
Wire length                             1,089,097 um
Clock-pin slew at TT                    49.4 ps (limit 60)
Port-register skew (sign-off bound)     22.7 ps core_clk at SS
Mutants                                 29 of 30 (96.7%)
Coverage                                lines 100%, branches 99.74%
======================================  ==================================

The own checks on the final database: the four-state netlist after reset,
the SLVT share (0.4%), scan shift (16 chains, 17,517 flops), the floorplan
(44.42% against 44.44%) and the hand-off LEF pass. The port-register skew
fails the plan's 30 ps at SS with 28.2 ps (seg), 43.4 ps (pw), 30.0 ps (hw)
and 5.7 ps (ahb); it stands in signoff/pending. The views carry the arcs
from ``core_rst_n`` to ``seg_ready``, ``pw_valid`` and ``hw_valid`` and from
``ahb_rst_n`` at both corners.

3. Storage revision
===================

The storage revision synthesized to 105,595 cells and was placed beside the
base at one thread: -664.4 ps of setup at SS, the PDU parser's clock-gate
enable at -621.1 ps and the context loop at -228.4 ps, 77% design
utilization with the placement's repair cells. The placed DEF differs from
r32's only in the orientation of two repair buffers (load_slew32368 and
load_slew32369, swapped between S and FS), which a one-thread placement of
the same netlist should not change; the cause was not looked for.

Its floorplan check failed on 64.42% starting utilization against 48%, so it
was not taken into the tree and route. Its sign-off failed: lock, design,
size, bench (16 of 16, 539.1 Gb/s, latency 16 cycles in the workload),
coverage and mutants (96.7%, with the three survivors that the verification
plan lists) passed, the placement and slack misses stood open in their
pending rows, and every check that reads the final database failed for want
of it. The placed databases of both revisions compared equal in outline,
rows, tracks, pins, macros, supply and M7 groups.

4. Not run or not read
======================

The storage revision has no tree, route, final database or views, so its
sign-off cannot pass. CI was not run on this machine for ``a5fe0c1``; the
commit changes no step that CI runs.
