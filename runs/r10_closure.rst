.. ============================================================================
.. r10_closure.rst : output skid, M7 groups, IR split, clock tree to targets
.. ============================================================================

===========================================================
Run r10: output skid, M7 track groups and the clock tree
===========================================================

1. What was run
===============

Run r10 takes the misses of run r09 class by class. Each change below was
judged at the earliest stage that shows it, on a copy of an r09 database or
on a stage of the r10 working run in ``build/base``. The working run was
built from commit ``c37e9f2`` (synthesis to global routing; its first
attempt, placed at ``220e908``, lost its tree database to an error in the
tree stage's closing report and was not continued). It is a working run and
not the recorded sign-off run, which must come from one clean checkout of
one commit.

2. Output stage
===============

``pw_ready`` reached 641 load selects in r09, and at placement it missed by
47.1 ps. The output stage now has two output registers behind a 2:1
multiplexer and a spare register, and ``pw_ready`` loads only the
multiplexer's select and the two valid flags (the specification, section
9.1). The select was first a single register; its 641-bit fan-out then cost
the pw\_ outputs a three-level buffer tree, so it is kept in four copies.
The function group (lock, design, bench, coverage, mutants) passed on it at
539 Gb/s and 14 cycles, and a differential simulation of the old and new
stages over four seeds of two million cycles found no difference.

=============================  ==========  ==========  =========  =========
Placement, slow corner (ps)    pw in       pw out      WNS        TNS
=============================  ==========  ==========  =========  =========
r09 RTL                        -57.5       +51.1       -57.5      -3,784.5
single select                  +186.5      -16.3       -20.9      -847.3
four selects                   +136.5      -18.4       -40.0      -866.9
four selects, r10 working run  +136.6      -18.2       -39.9      -833.0
=============================  ==========  ==========  =========  =========

The first three rows are trial placements on the RTL alone (build folder of
the RTL change), the last is the r10 working run with the track groups and
buffered output ports. The pw\_ outputs now miss by about 18 ps: the select
tree takes 164 ps, the multiplexer 67 ps and the port buffer and wire
156 ps. That path is open.

3. Power grid and IR
====================

3.1 The flow's estimate against sign-off
----------------------------------------

The sign-off ``ir`` check cannot run on the tree-stage database: ``ir``
takes its load from ``power``, and ``power`` needs extracted parasitics::

    [WARNING RCX-0107] Nothing is extracted out of 92836 nets!
    ERROR power  ... error run: extraction found no routed net

So the flow's own estimate (``flow/ir.tcl``) was brought into agreement with
sign-off on r09's final database instead. It now sets the kit's sheet
resistances on M1 to M9 and V1 to V9, makes each feed point a pin square on
the M9 strap under it, fixes the supply at 0.7 V, adds the 3 mW and 6 mW to
each SRAM as sign-off does, and reads the workload's per-instance power when
it is given one. With the same inputs both read the same worst points.

===========================  ================================  ================================
Run                          VDD                               VSS
===========================  ================================  ================================
Sign-off, r09 feed points    51.2 mV, 7.31% at (106.1, 221.1)  106 mV, 15.13% at (106.1, 2.7)
Flow estimate, same inputs   51.2 mV, 7.31% at (106.1, 221.1)  105.9 mV, 15.13% at (106.1, 2.7)
===========================  ================================  ================================

3.2 Split of the drop
---------------------

Each group of layers was then set to 1e-5 ohm in turn (r10 IR ablation).
With the r09 point feeds the feed, M9 and M8 took 4.06% (VDD) and 11.80%
(VSS), the sideways M6 and M7 path across the band 2.60% on both rails, and
the rest 0.65% and 0.73%. VSS read twice VDD because of how a point source
meets the grid: the solver joins a point on an M9 strap only to the via
array above it, and each r09 VSS feed stood 5 um above an M8 row of the
other net, so its current ran 15 um up the 1.6 um strap first. The current
file shows the missing segment below the feed::

    M9,117.1600,41.7510,M9,117.1600,42.1600,5.225e-17
    M9,117.1600,42.1600,M9,117.1600,43.3510,1.028e-02

With each bump modelled as a 16 um pad over the M9 straps of its net, the
bump array symmetric on the core, sign-off read VDD 4.47% and VSS 5.26%, and
the feed share fell to 1.21% and 1.94%. The band's 2.6% was then the largest
share, against its 1% allocation. Widening M8 and M9 to 4 um per net in 20 um
on a copy of the tree database took the feed share to 0.60% and 0.96%, but
the total stayed at 3.85% and 4.25% because of the band. The IR map of the
pad-model run is ``doc/ir_map.png``.

3.3 Fix
-------

The band was replaced by six full-height M7 track groups of 195 tracks (the
specification, section 7.3), reviewed as findings G1 to G8 of the fourth
review. M7 straps stand in pairs 0.5 um beside every group edge, in the middle
of each gap and at the core edges, so that no cell is farther than 7.26 um
of M6 from an M7 strap of its rail (floorplan check on the r10 floorplan),
against 36.5 um across the band. M8 and M9 take a 2 um strap per net every
10 um, and the M9 straps are placed so that every 16 um pad covers two
straps of its net. The feed-point script now stops when a pad covers fewer
than two; on r09's floorplan it stopped with ``1 VDD strap under the pad
column at x 31.78, expected 2``. The sign-off figure for this grid comes from
its own final database.

4. Clock tree
=============

4.1 What the r09 tree was
-------------------------

A tree report (``flow/tree_report.tcl``, ``make tree-report``) now gives the
arrival distribution of register and SRAM clock pins, the slew at every pin
on a clock net at the slow and the typical corner, and the gates' loads.
Read on r09's databases it showed why gated branches never lined up: every
one of the 660 gate copies drove a single buffer, so each had a subtree of
its own below the gate.

==============================  =======  =======  =======  =======  =======
Register arrival at SS (ps)     min      p10      median   p90      max
==============================  =======  =======  =======  =======  =======
r09 tree with copies (routed)   416.0    428.1    440.4    484.8    575.5
r09 tree without copies         363.8    435.9    476.9    507.5    592.1
==============================  =======  =======  =======  =======  =======

The platform's clock wire estimate was not a cause here: the flow already
estimated clock wires on M5 (``set_wire_rc -clock -layer M5``).

4.2 Experiments on r09's placement
----------------------------------

=====  ============================================  ===============================  ===============
Run    Change                                        Register arrivals (ps), min,     Clock pins
                                                     p10, median, p90, max            over 60 ps
=====  ============================================  ===============================  ===============
r10a   tree on the ports' nets only, gates copied    363, 377, 398, 435, 515 at SS    14,400 at SS
       per 32, so gates drive their registers
r10b   as r10a, copies per 20                        342, 374, 399, 450, 495 at SS    6,988 at SS
r10d   copies per 20 within 30 um, gate tree         344, 367, 375, 395, 430 at SS    3,690 at SS,
       clustered by 16 within 30 um, SRAM buffers                                     91 at TT
       fed within 40 um and added before the
       balancing, balancing at the slow corner
r10e   as r10d, register leaf clusters of 16         226, 265, 274, 291, 358 at TT    101 at TT
       within 30 um
=====  ============================================  ===============================  ===============

In r10a a copy of the rotator's gate drove 19 registers spread along the
rotator, and its clock pins saw 317 ps of slew, so copies are now split by
span as well as count. In r10a the SRAM buffers, fed from any tree buffer,
pulled long wires from upper tree levels and moved the free registers' mean
from 370.6 ps to 452.4 ps. Run r10c, which balanced after a full timing
update per delay buffer (16 s each), did not finish its first pass in an
hour and was stopped; r10d reads arrivals incrementally with one corner
loaded. The 91 pins over 60 ps at TT in r10d are the AHB bridge's write data
registers and one staging register, hung on long leaf nets of the tree
builder's own H-tree. Smaller leaf clusters (r10e) did not cure them and
overloaded the nets above the leaves instead (242 ps at the inputs of seven
leaf buffers), so r10d's settings stand and these pins stay open.

In r10d the tree met the specification's targets except slew: insertion
375 ps at the median (at most 420), 27.5 ps from the 10th to the 90th
percentile (at most 40), and the SRAM clock pins 350 to 399 ps. The
balancing took 3,785 delay buffers (BUFx2) ahead of gates whose branches
arrived early, because the tree builder puts the gates on a tree of their
own and delays the free registers' tree to match it.

4.3 The r10 working run's tree
------------------------------

The working run's tree was built with r10d's settings on its own placement
(``make tree-report``).

=================================  ======================================
Figure                             r10 tree stage
=================================  ======================================
Register arrivals at SS (ps)       345.7 / 366.4 / 375.8 / 388.1 / 414.5
(min, p10, median, p90, max)
SRAM clock pins at SS (ps)         357.9 to 406.6
AHB registers at SS (ps)           167.4 to 200.1
Worst clock-network slew at TT     111.9 ps at the root buffer's input;
                                   108 pins over 60 ps
Clock gates                        1,261, none with a buffer below,
                                   1 to 20 registers each
Delay buffers ahead of gates       3,276
Port-register spread at SS (ps)    seg 54.0, pw 48.2, hw 27.8, ahb 35.4
=================================  ======================================

Against the specification's targets the insertion delay (375.8 ps) and the
global skew (21.7 ps from the 10th to the 90th percentile) are met. The
port-register spread fell from r09's 101.9, 150.7, 106.8 and 44.6 ps but is
still over 30 ps on three interfaces: the earliest port register is the core
reset synchronizer's second stage, which gates ``seg_ready`` and
``pw_valid`` and sits on the free registers' tree, and the latest are
registers of gated branches that the balancing left up to 43 ps late. The
108 pins over 60 ps at the typical corner are inputs of tree buffers (the
root and leaf buffers) and of delay buffers, on nets that the tree builder
left long; no register clock pin is among the worst ten.

5. Repair and global routing of the r10 tree
============================================

After repair at the slow and fast corners the tree stage read WNS -132.8 ps,
TNS -16.55 ns and hold +3.6 ps with 3,044 hold buffers, against r09's
-218.7 ps, -363.7 ns and 5,433 buffers. The margins kept for the storage
revision held (context loop 227.3 ps, prediction 144.5 ps, byte enables
230.8 ps). The worst path ran into the output registers' clock gates::

     423.0  clock network delay at u_staging_buffer.slot_valid_q[0]/CLK
    1261.9  arrival at g_out_slot[1].u_slot_gate.gate_cell_copy34/ENA
     288.4  clock network delay at the gate's CLK (a branch ahead)
     -72.3  library setup time of the ICG
    -132.8  slack

The gate's enable was the register's whole load condition. An empty output
register now loads in every cycle and counts only once its valid flag is set,
so its gate opens on the registered empty flag (commit ``3d85b1b``); the
function group passed on it. The next worst group, ``seg in`` at -34.8 ps
(``seg_valid`` to the descriptor), follows the seg port registers' 54 ps
spread.

Global routing with five congestion iterations left 47 overflow (M2 13,
M4 20, M6 14), against 860 in r09, and 1,241,599 um of wire against
1,391,282 um. M7 carries 11.8% of its capacity. With the global routing
parasitics the estimate read WNS -191.8 ps, TNS -73.06 ns and hold
-48.9 ps. Detailed routing was not started, because neither the overflow nor
the timing was within the flow's rule for it (no overflow, and WNS within
5% of the period at the tree stage).

6. IR before routing
====================

The sign-off cannot judge the tree database (section 3.1), so the flow's
estimate was run on it with the toggle-rate load (194 mW, an estimate that
puts the input registers at the west edge under the heaviest load), and on
r09's tree database with the same load and the pad feed of its own grid.

=========================================  ==============  ==============
Flow estimate, toggle-rate load            VDD             VSS
=========================================  ==============  ==============
r09 grid (band), pad feed                  7.88%           6.93%
r10 grid (groups, 2 um M8 and M9)          5.26%           5.77%
=========================================  ==============  ==============

Both worst points lie at the west edge of the core, about 30 um from the
first column of VDD pads, where this load puts the input registers' toggling.
On the workload's load the sign-off's worst points lay at the band instead
(section 3.2), so the figure for the r10 grid is the sign-off's on its own
final database, which this run did not reach.

7. Output register gates and the r11 run
========================================

Both output register gates now open on registered conditions: a slot's gate
while the slot is empty (commit ``3d85b1b``) and the spare's while the stage
holds one or two beats (commit ``2a3551b``); a beat loaded while not needed
counts only with its valid flag. The function group passed on each (539 Gb/s,
14 cycles). With the slot gates changed alone the placement read WNS
-29.1 ps and TNS -0.14 ns (r11a), and the pw\_ outputs -2.5 ps. Global
routing of the r10 tree database with thirty congestion iterations cleared
the overflow after seventeen, for 2.7% more wire, and the estimate then read
WNS -314.5 ps and TNS -289.8 ns, worst at the spare's gate enable that
commit ``2a3551b`` changes (section 5 gives the five-iteration figures).
Run r11 builds commit ``2a3551b`` with the thirty-iteration global route.

The r11 tree came out worse than r10's at its tail: register arrivals 354.6,
369.6, 379.6, 404.4 and 471.8 ps (min, p10, median, p90, max at SS), 112
pins over 60 ps at TT, and the pw\_ port registers spread 114.7 ps, because
the output registers' gates ended 40 to 60 ps late. The balancing log shows
why: the late gates were moved up the tree in each pass (slot gate 0 from
452.7 ps to 378.8 ps in the first), and every gate moved up loads the upper
tree nets, which slows all their branches, so the next pass found them late
again (447.3 ps). Moving gates up does not converge where many gates share
the upper nets; the next step is to balance towards the gated branches'
mean and delay the free registers' leaves, which are 1,686 of 17,371.

After repair r11's tree stage read WNS -96.2 ps, TNS -17.43 ns and hold
+3.7 ps with 4,330 hold buffers (r10: -132.8 ps, -16.55 ns, 3,044). The
output register gates are no longer among the worst: the gate-enable group
reads -41.6 ps (a payload aligner plan entry), the seg input -30.4 ps and
the pw\_ outputs -52.5 ps, the last from the late output registers above.
The margins kept for the storage revision held (context loop 170.4 ps,
prediction 140.7 ps, byte enables 213.3 ps). WNS is still outside 5% of the
period, so r11 too stops before detailed routing.

r11's global route cleared the overflow with thirty congestion iterations
(seventeen used), with 1,289,015 um of wire and M7 at 14.0% of its
capacity; the estimate on its parasitics read WNS -262.6 ps, TNS
-138.7 ns and hold -53.4 ps. That is the first global route of this design
with no overflow.

8. Open, in order
=================

1. Clock balancing that converges: balance towards the gated branches'
   mean and delay the free registers' leaves instead of moving gates up the
   tree, then hold the port registers within 30 ps.
2. The remaining gate enables with deep logic in the staging buffer (the
   pairing register's, the write descriptor entries') and the payload
   aligner's plan entries, each opened on a registered condition where the
   register's contents count only with a valid flag.
3. Slew at TT on tree buffer inputs (108 to 112 pins): the root buffer's
   input net from the clock pin and long nets above the leaves.
4. The tree stage within 5% of the period, then detailed routing from the
   zero-overflow global route, the ECO stage and the sign-off of the track
   groups' grid.
