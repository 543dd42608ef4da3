.. ============================================================================
.. r20_slew_hold_tree_and_eco.rst : routed slew, scan hold, SRAM leaves, ECO
.. ============================================================================

==========================================================================
Run r20: routed slew, scan-input hold, SRAM clock leaves and the ECO stage
==========================================================================

1. What was run
===============

Run r20 takes up the misses of the recorded run r19 (commit ``cf4491c``):
98 slew pins at SS, 21 clock pins over 60 ps at TT, hold on the scan inputs'
first links at FF, and setup on 236 endpoints. Each was read on r19's own
databases first, the global-route changes were judged at global routing on
run p3's placement (run e1), and the tree changes at the tree stage (runs
e1, e2 and e3). The recorded run r20 is ``make signoff RECORD=1 THREADS=8``
in an untouched clean clone of commit ``b6e8a51``, which also holds the
descriptor change of ``5b72d97`` that r19 did not have. The ECO stage was
run on r19's routed database (run eco20), with its router in a process of
its own.

2. Slew after routing
=====================

The 98 pins over the 0.32 ns limit at SS in r19 were on long nets of high
fanout: the scan enable nets of the plan entry gate copies (one BUFx10 to 72
loads spread over 68 um by 60 um, 0.371 ns at the farthest copy), the
selects of the staging buffer's pair data and output slots, and single long
wires. The global-route stage had repaired them with a margin of 10%, to
0.288 ns, on its own parasitics. Read on the same nets, the extracted slew
was 1.18 to 1.36 times that estimate (median 1.30), and the worst violator
had read 0.286 ns at global routing. Wire capacitance agreed within about
7%, so the difference lies in the wires' resistance.

======================================  ==============  ===========
Pin (r19)                               Global route    Extracted
======================================  ==============  ===========
g_plan_entry[2] gate copy 15, SE        0.286 ns        0.371 ns
place8671/A (33 loads)                  0.264 ns        0.356 ns
place11636/A (one long wire)            0.252 ns        0.343 ns
======================================  ==============  ===========

The global-route stage now repairs slew 35% under the limit (commit
``b6e8a51``), so that a net at 1.36 times its estimate still passes. On p3's
placement this found 158 slew violations and added 250 buffers in 137 nets
(run e1).

The estimate's resistance was then scaled on r19's global-route database to
see how much of the gap it explains. The table gives the ratio of extracted
to estimated slew on the same 98 pins and the estimated WNS, against the
extracted -46.7 ps.

===========================  ============  ============  ============
Wire and via resistance      Median ratio  Max ratio     WNS
===========================  ============  ============  ============
platform values              1.30          1.36          -19.9 ps
wires x 1.4                  1.09          1.32          -41.9 ps
wires x 1.3, vias x 1.5      1.11          1.32          -43.5 ps
vias x 4                     1.07          1.34          -54.2 ps
===========================  ============  ============  ============

Wire resistance about 1.4 times the platform's brings the median and the WNS
close to extraction, but the worst nets stay about 1.3 times off, so the
margin stays. Adopting scaled resistance in the stages before routing is not
yet done.

3. Hold on the scan inputs
==========================

r19's two hold misses at FF were the first links of scan chains 11 and 12,
from ``scan_in`` on the north edge to a staging buffer flop. At global
routing ``scan_in[12]`` read +19.1 ps at the fast corner, because the
estimate gave its long wire 21.4 fF and 44.9 ps. Extracted, the wire had
12.3 fF and 21.4 ps, and the link read -14.8 ps. The hold repair at global
routing now lowers the scan inputs' minimum input delay by 40 ps for its own
run only, so these links are repaired with 50 ps of margin in all.

4. Clock pins over 60 ps at TT
==============================

All 21 pins were on one net, ``sram_clock_6``: the BUFx4 beside a context
bank's clock pin that the tree stage adds for each SRAM. The step that moves
late free registers had moved 21 registers of the register file and the
staging buffer onto it, up to 40 um away, because its loads arrived near the
registers' mean. They read 117 to 121 ps at TT at sign-off. A net that
clocks an SRAM is no longer a candidate (commit ``b6e8a51``). On p3's
placement no register had moved onto an SRAM net, so that placement's tree
is unchanged (run p3-tree: TT slew 57.6 ps, no pin over 60).

Two wider changes to the step were tried and not kept. With only register
leaves as candidates, six registers to a net, and the rest in runs of eight
on BUFx4 leaves chosen by estimate (run e1), the runs came out up to 110 ps
early and the pw\_ registers spread over 129.1 ps. With the leaf's feed
chosen by measuring four to eight candidates (run e2), the runs landed within
16 ps of the mean, but seven leaf inputs hung on one mid-level buffer read up
to 70.2 ps at TT.

5. Port-register spread after the tree
======================================

On p3's placement the header output gate copies left the gate balancing
within 10 ps of the free registers' mean (348.4 ps), but at the end of the
tree stage their registers arrived 390 to 439 ps at SS, against a median of
379 ps over all registers (run p3-tree). The repeaters that the stage adds on
long tree nets after the balancing moved the free registers' mean to 327 ps
and put a repeater ahead of output gate copy 8, whose branch then arrived
84 ps after the mean. A second balancing by delay buffers alone at the end of
the stage (run e3) gave back 528 delay buffers but could not make that branch
earlier, left the hw\_ spread at 93.6 ps, and left 55 registers without a
clock where a removed delay buffer also fed registers moved there by the
late-register step. It was not kept. Balancing only the 238 gates of port registers once more,
with the upward move of the first pass (run e4), moved 109 gates onto upper
tree nets, put 59 clock pins over 60 ps at TT and widened every spread (seg
88.2, pw 86.2, hw 112.0 ps), as the upward moves of r11 had done. It was not
kept either.

The spread comes mostly from the two kinds of branch drifting apart. At the
end of p3's tree stage the free registers arrived at a median of 324.5 ps and
the gated ones at 381.0 ps, and each interface's port registers mix both.
Run e5 therefore gives each free leaf that arrives more than half a buffer
ahead of the gated mean BUFx2 delay buffers ahead of its leaf buffer (787 in
all). The free median moved to 383.2 ps, no clock pin exceeded 60 ps at TT,
and the port-register spread fell to 25.2 ps (seg, from 72.4) and 49.4 ps
(hw, from 93.6), with pw unchanged at 76.5 ps. Timing after the tree repair
improved (-12.3 ps, TNS -20.3 ps, 3,220 hold buffers, against -20.4 ps,
-47.8 ps and 4,018), but global routing read -29.4 ps on the segment input
(TNS -88.6 ps), against r20's -12.0 ps. The change is kept out of the flow
until a routed comparison decides it.

6. ECO stage
============

The ECO's router had held 42.8 GB in its first iteration on r18's database
(run eco18), with the timing graph and both corners' extracted parasitics in
the same process. The stage is now two processes: ``flow/eco.tcl`` extracts,
repairs, destroys the wires of the changed nets and writes
``6_eco_repair.odb`` after the incremental global route, and
``flow/eco_route.tcl`` routes from it and extracts the result (section 8).

7. Results
==========

Run r20 is the recorded run: ``make signoff RECORD=1 THREADS=8`` in an
untouched clean clone of ``b6e8a51`` beside the locked limits, with nothing
pulled during the run. Its placement and tree are those of p3, since no
register had moved onto an SRAM net on that placement. The table compares it
with r19 (``cf4491c``). Figures are at SS unless a corner is named.

=================================  =====================  =====================
Figure                             r19                    r20
=================================  =====================  =====================
Setup after the tree (WNS, TNS)    -23.2 ps, -1.108 ns    -20.4 ps, -47.8 ps
Setup at global route              -19.9 ps, -0.153 ns    -12.0 ps, -55.6 ps
Hold buffers at global route       1,562                  825
Detailed route                     6 iterations, 85 min   7 iterations, 67 min
Setup, sign-off                    -46.7 ps, 236 ep.      -64.4 ps, 186 ep.
Hold, sign-off (FF)                -7.5 ps, 2 ep.         +3.5 ps
Slew pins over 0.32 ns (SS)        98                     0 (worst 0.307 ns)
Clock pins over 60 ps (TT)         21 (121.1 ps)          0 (48.1 ps)
Port-register skew, sign-off       36.9 ps                56.5 ps (10 over)
IR drop VDD, VSS                   1.202%, 0.852%         1.109%, 0.839%
Context loop, routed               +148.7 ps              +85.6 ps
=================================  =====================  =====================

The sign-off gave SIGNOFF FAIL with 25 checks passed. The ``electrical``
check passed every item at every corner and failed on its pending row, which
the command requires to be removed once nothing fails under it; the row is
gone from ``signoff/pending`` since. ``slack`` stays open on setup alone and
``clocks`` on the port-register skew alone. The own checks passed except the
port-register skew at 30 ps (seg 79.7, pw 76.8, hw 93.6, ahb 5.6 ps). The
storage part of the run used the patch of ``b6e8a51``, whose 111,097 cells
stopped global placement at 103.3% (GPL-0301), and gave SIGNOFF FAIL with 6
checks passed.

Setup at sign-off::

    fail setup/func/SS: -0.064391 ns (at least 0), u_staging_buffer.stored_q$_SDFF_PN0_/QN
    to u_staging_buffer.g_out_slot[0].entry_q[301]$_DFF_P_/D; 186 of 39067 endpoints miss

The 186 endpoints are nearly all in the staging buffer: 69 output slot
entries behind ``stored_q`` and 81 pair data bits behind ``current_zero_q``.
Both selects reach about 1,100 loads through chains of placement buffers,
and on the routed wires single BUFx5 stages took up to 150 ps. The global
route stage saw these paths at -12 ps, so about 50 ps was lost between its
estimate and extraction, where r19 lost 27 ps on other paths. The slew repair
of ``b6e8a51`` removed the slew misses but not this loss of delay.

The ECO repair on r20's routed database (run eco20b, 4 threads, 3.5 minutes)
brought setup to +2.95 ps on the extracted parasitics with 46 resized cells,
15 pin swaps and 325 hold buffers, and hold to +10.0 ps at FF.

8. What was not run
===================

* The ECO stage is not in the recorded run's path. Its route of the whole
  block on r20's repaired database (run eco20b, 4 threads) went from 34,118
  violations through 5,208, 4,008 and 126 to between 1 and 5 for 23
  iterations, and to 0 after the 28th, in 117 minutes with a peak of 33.3 GB.
  The flow's extracted report then read setup -10.0 ps (TNS -25.9 ps) and
  hold +8.9 ps, against r20's -64.4 ps and -2.93 ns, so the new routes took
  13 ps of the repair's +2.95 ps. The sign-off command was not run on it.
* The tree changes of runs e1 to e4 were judged at the tree stage only.
* The storage revision of commit ``6e982e4`` was synthesized, placed and
  compared with the base (runs s20-synth, s20-place, s20-compare), and its
  bench run (s21-bench). It has no tree, route or sign-off of its own.
