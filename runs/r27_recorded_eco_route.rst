.. ============================================================================
.. r27_recorded_eco_route.rst : recorded run r27 and its ECO route
.. ============================================================================

=============================================================
Run r27: recorded run to the ECO route
=============================================================

1. ECO placement
================

The ECO route of runs eco26a to eco26c kept 7 or 8 violations, 7 of them on
M1 between the pins of two neighbouring cells. Reading the cells at those
places on eco26-repair's database showed that they overlapped, and
``check_placement`` on that database failed.

::

    [WARNING DPL-0004] Placed in rows check failed (1).
    [WARNING DPL-0005] Overlap check failed (23).
     _083356_ (INVx1_ASAP7_75t_L) overlaps _076620_ (AO21x2_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

r23's routed database passes the same check. The ECO stage locked every cell
that existed before the repair, resized cells included, so a cell that
``repair_timing`` had made wider kept its place at its new width over its
neighbour by one site or more, and the router could not separate the pins.
The stage now locks only the cells whose master and place are unchanged, and
``check_placement`` stops it on an illegal placement, before any wire is
destroyed. On r23's routed database (run eco27-repair, 8 threads) the
repair then placed legally, with a largest move of 10.2 um, 77 delay buffers,
374 hold buffers and setup repaired to +21.7 ps, as before.

2. Recorded run
===============

Run r27 is ``make signoff RECORD=1 THREADS=12 STORAGE_THREADS=12`` in an
untouched clean clone of commit ``02396b9``, started at the beginning of a
session. Every stage up to the ECO repair gave the same figures as r23, so the
flow repeats exactly at a fixed thread count. The table gives the time of
each stage at 12 threads.

=====================  ==========  ========================================
Stage                  Time        Result
=====================  ==========  ========================================
Synthesis, floorplan   1 min       73,557 cells, 17,521 flops, 10,178.8 um2
Placement              18 min      setup +5.1 ps (placement estimate)
Tree and its repair    12 min      setup -1.6 ps
Global route           29 min      overflow 0
Detailed route         87 min      0 violations, peak 36.0 GB
ECO repair             6 min       -67.7 ps routed, +21.7 ps repaired,
                                   legal placement, 1,154 nets changed
ECO route              56 min      stopped, see below
=====================  ==========  ========================================

The ECO route released 1,274 wires over the changed cells' pins, routed
2,428 nets and held 86,054. The violations fell as follows, and the M1
violations between neighbouring cells did not come back.

::

    7802  1384  769  88  48  30  30  1  1  1 ...  (1 up to the 64th pass)

The one left is an M2 short between the leaf net of a payload queue clock
gate copy (``u_payload_queue.g_entry[5].entry_clock_copy27``) and the net of
a hold buffer placed beside that gate. Clock nets were always held, so the
router could not move the gate's M2 access. After its last pass the router
then crashed while writing the pins' access points back to the database,
and the stage wrote no database.

::

    [INFO DRT-0198] Complete detail routing.
    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
    make: *** [Makefile:126: build/base/6_eco.odb] Error 1

The run ended after 3 h 29 min with no final database, views or sign-off.
The eco26c route, which ended after 20 passes, wrote its result without this
crash. The cause inside the router was not found.

3. Fix
======

The ECO route now releases clock nets on the same rule as other nets, so a
clock wire over the pins of a new or moved cell is routed again. On r27's
repaired database the rule releases the gate's leaf net and the hold
buffer's nets (1,406 wires in all).

That route (run eco27c, 12 threads, in a working folder from r27's repaired
database) went as follows, and did not reach zero.

::

    8467  1442  785  81  34  32  32  6  5  4  4  3  3 ...  3 to 7 through the 47th pass

Its violations are written only when the router ends, which it had not done
at the end of the stop. It was stopped during its 48th pass, after 1 h 45 min,
so their places were not read.

4. Not checked
==============

Nothing after the ECO route ran in r27: no final stage, extraction, views,
own checks or sign-off, and no storage stage. The port-register figures of
the ECO step are still estimates.
