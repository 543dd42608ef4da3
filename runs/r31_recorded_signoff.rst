.. ============================================================================
.. r31_recorded_signoff.rst : recorded run r31 with the AHB and reset mends
.. ============================================================================

=================================================================
Run r31: the AHB and reset mends, and a swap from the first route
=================================================================

1. Run
======

Run r31 is ``make signoff RECORD=1 THREADS=14 STORAGE_THREADS=1`` in an
untouched clean clone of commit ``0bbb2a1``, beside the lock. It carries the
register file's response load outside core reset and its acknowledge held
through a core reset, the bridge's access kept across the release of
``ahb_rst_n``, the context loop's sequence compare taken out of the source
select, the reset arcs in the timing model and, in the storage patch, the
same RTL. It started at 05:59. A first start at ``7dea2ba`` was stopped in
its placement after 25 minutes, because the acknowledge hold and the loop
change were added to the RTL.

Its ECO repair stopped on the first routed database with a tool error
inside ``repair_timing``, while the resizer updated the incremental global
route:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -44.364 |     -243.7 |     -612.4 |    307 | u_staging_buffer.g_out_slot\[1\].entry_q\[629\]$_DFF_P_/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 66 GRT-0703

The same script had run on r30's database. The threshold swap needs no wire
change, so it was tried on a copy of the first routed database (side run
vt31, 14 threads): one pass over 103 paths swapped 501 cells (148 RVT to
LVT, 353 LVT to SLVT) and took setup from -44.4 to +12.3 ps at SS, hold
unchanged at +3.1 ps. Commit ``e03054e`` makes the swap read the first
route's database (``VT_SOURCE=6_route``) and leaves ``make eco`` outside the
default flow. It is a child of ``0bbb2a1`` that changes only the Makefile's
ECO path and the swap script's default source. The same clone was moved to
``e03054e`` and ``make signoff RECORD=1 THREADS=14 STORAGE_THREADS=1`` was
started again at 09:33. The content stamps kept every stage up to the
route, and the run went on from the threshold swap.

=========================  ==========  ==========  ==========  ==============
Stage (base)               Setup SS    TNS         Hold        Time, peak
=========================  ==========  ==========  ==========  ==============
Placement                  +18.7 ps    0           +2.5 ps     28 min
Tree and its repair        +0.6 ps     0           +4.7 ps     14 min
Global route               +4.5 ps     0           +8.2 ps     overflow 0
First route, extracted     -44.4 ps    -612.4 ps   +3.1 ps     81 min, 37.1 GB
ECO repair                 stopped                             GRT-0703
Threshold swap             +12.3 ps    0           +3.1 ps     501 cells
=========================  ==========  ==========  ==========  ==============

The route took 34,016, 5,019, 3,797, 133, 3 and 0 violations in its six
passes. The synthesized netlist has 73,666 cells, 17,521 flops and
10,220.7 um2, and the floorplan check read 44.42% against 44.44% on the
placed database.

2. Context update loop
======================

The loop now compares the sequence with the read data and with the bypassed
result apart and selects the result, so the compare starts at the result
register and not behind the 64-bit source select. Its figures against r30:

=========================  ==========  ==========
Context loop, SS           r30         r31
=========================  ==========  ==========
Placement                  +77.9 ps    +87.8 ps
Tree                                   +64.8 ps
Global route               +25.6 ps    +36.4 ps
Final                      +11.4 ps    +23.7 ps
=========================  ==========  ==========

The worst endpoint moved from the offset (``context_read_data[34]``) to the
expected sequence (``context_read_data[12]``), whose adder still sits behind
the source select. A further variant forms both sums for each source apart
and selects them (side run loop3, synthesis and placement only, 2 threads):
the loop read +103.4 ps at placement, 73,576 cells and 10,209.1 um2, but the
block's worst path, the staging buffer's ``write_head``, read -80.5 ps there
(TNS -2.5 ns) against +18.7 ps in r31's 14-thread placement. That variant is
not in the RTL.

3. Sign-off of the base
=======================

The base's sign-off command gave **SIGNOFF PASS** with 28 checks passed
(not applicable: frozen, antenna, rebuilt, levels, faults, record).

==========================  ==============================================
Check                       r31
==========================  ==============================================
Setup, every corner, mode   +5.0 ps at SS
Hold, every corner, mode    +1.5 ps at FF
Power                       176.8 mW
Cell area                   13,198.9 um2
IR drop                     1.10% (7.72 mV)
Wire length                 1,089,097 um
DRC                         0
Bench                       539 Gb/s, 14 cycles
Mutants                     96.7% killed against 95%
Line and branch coverage    100% and 99.74%
==========================  ==============================================

The sign-off's 5.0 ps at SS lies below the flow's 12.3 ps after the swap,
and its hold of 1.5 ps at FF below the flow's 3.1 ps. The swap needs no hold
buffer and inserted none, so the hold margin is what the route left.

Of the project's own checks, the four-state check on the final netlist and
the SLVT share passed. Both timing models held the six arcs from the reset
pins that the integration notes list (``check_model_arcs``). The
port-register skew, scan shift, floorplan and LEF checks, the clocks check's
figures and every storage step were still running when the machine that held
the run was replaced. Their results, the storage sign-off and the build
folder were lost with it and were never read, so this run gives no figure for
them. The storage sign-off would in any case have judged the patch of
``0bbb2a1``, without the later mends of the storage revision.

The RTL of ``e03054e`` differs from the later one only by an assertion in the
register file, and a synthesis of the later RTL gave a netlist byte-identical
to r31's.

4. Not run or not read
======================

* The ECO repair and its route, which stopped on GRT-0703 and then left the
  default flow.
* The port-register skew, scan shift, floorplan and LEF checks on the final
  database, the clocks figures and the storage sign-off (lost, see above).
* The storage revision was placed from the patch of ``0bbb2a1``: 105,527
  cells, 14,887.8 um2 and -626.0 ps at SS (TNS -886.5 ns). Its floorplan
  check's utilization was not read.
