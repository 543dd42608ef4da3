.. ============================================================================
.. r12_tree_and_routing.rst : tree balancing, routed repair, first routing
.. ============================================================================

==============================================================
Run r12: a tree balancing that settles, and detailed routing
==============================================================

1. What was run
===============

Run r12 takes up the open items of run r10's record (section 8). The clock
tree was changed and judged at the tree stage on copies of r11's placed
database (``build/r12a_tree`` to ``build/r12f``, commit ``ae01576`` for the
last). Global routing now repairs on its own parasitics; that stage was run
on r11's tree database in ``build/base``, and the result was routed in
detail, because no routed database of the track groups' grid existed and
every class but timing can only be judged on one. Its timing was known to
miss when routing started (section 3). The output stage's data select was
changed in the RTL at commit ``04fa3c1`` (section 4), and run r13 builds
that commit with the new tree.

2. Clock tree
=============

r11's balancing moved late gates up the tree in every pass, and each gate
moved up loaded the upper nets, so the next pass found other branches late.
The tree was read before each change: the tree builder puts the 1,361 gate
copies on a tree of their own (``core_clk``, clustered 16 within 30 um) and
the 1,686 free registers on another (``core_clk_regs``), and before any
balancing the gated registers arrived at a median of 323.5 ps against the
free registers' 374.0 ps. A late gate's branch delay (ICG and its net) was
20 to 75 ps, so the lateness came from the tree above the gates.

Each step below was judged on the tree report (``make tree-report``
figures, SS unless stated).

=====  ==========================================  ==================================  =========================
Run    Change                                      Register arrivals (ps):             Result
                                                   min/p10/median/p90/max
=====  ==========================================  ==================================  =========================
r11    moves in every pass                         354.6/369.6/379.6/404.4/471.8       does not settle
r12a   port buffers, 60 um clock net repair,       branch means to 651.6               25 repair buffers slowed
       moves in the first pass from 20 ps                                              whole subtrees; 167 moves
r12b   no net repair, moves only from 40 ps        346.5/358.9/371.7/407.1/445.0       138 pins over 60 ps at TT
r12c   late gates fed in 17 groups from above      branch means to 558.1               feed inputs 376.8 ps slew
r12d   AHB leaf buffers                            as r12b; AHB spread 23.7            88 pins over 60 ps at TT
r12e   delay buffers given back, band 10 ps        as r12b                             300 removed, 174 re-added
r12f   band 15 ps                                  346.5/356.1/368.8/385.1/445.0       61 changes in pass 3
r12g   single-load buffer above late subtree       346.5/356.2/368.9/388.0/431.4       89 pins over 60 ps at TT
       bypassed once
=====  ==========================================  ==================================  =========================

The folders are ``build/r12a_tree`` (r12a), ``build/r12`` (r12b),
``build/r12b`` (r12c), ``build/r12c`` (r12d), ``build/r12d`` (r12e),
``build/r12e`` (r12f) and ``build/r12f`` (r12g). Against the
specification's targets the r12g tree meets the insertion delay (368.9 ps
median, 431.4 ps at most against 420 ps, so the maximum misses) and the
global skew (31.8 ps from the 10th to the 90th percentile against 40 ps).
The port-register spread is 39.2 ps (seg), 82.5 ps (pw), 30.2 ps (hw) and
23.7 ps (ahb) at SS, against r11's 45.2, 114.7, 27.5 and 37.9 ps.

The east edge held the cause of the late output registers. Its 176 gates
hang on one level-3 buffer whose only load is a BUFx24 that the tree
builder's own net repair placed 92 um east of it, and that BUFx24 drives 11
leaves spread over 90 um of the edge::

    clkbuf_3_5_0_core_clk  BUFx12  at (115.9, 115.3)  out 210.1 ps  fanout 1
    wire18817              BUFx24  at (207.5, 105.0)  out 266.8 ps  fanout 11
    clkbuf_leaf_85_core_clk BUFx8  at (208.7,  15.9)  out 373.6 ps  fanout 16

Bypassing that single-load buffer (r12g) brought the gated branch means from
444.3 ps to at most 416.6 ps, and the pw\_ port registers' spread from
105.0 ps to 82.5 ps. The pw\_ registers are still the latest, because the
leaves behind the BUFx24 see the long wire. Of the 89 clock pins over 60 ps
at TT, the worst are ``u_staging_buffer.out_select_q[3]`` (152.8 ps, a
register hung on a level-5 net), regs-tree leaf inputs (148 ps) and the east
leaves' inputs (135 ps).

3. Global routing with repair
=============================

r11's global route read WNS -262.6 ps against -96.2 ps after the tree stage.
Its worst path ran through a BUFx12f whose 63 loads took 243 ps on the
routed wire, a net that the placement estimate had not shown. The global
routing stage now repairs slew, setup and hold on its own parasitics and
routes the moved cells again incrementally (commit ``ae01576``). With
incremental routing left open during ``repair_timing``, the first iteration
had not ended after 15 minutes, so only the legalization after each repair
is routed incrementally.

On r11's tree database the repair went as follows::

    repair_design    Inserted 195 buffers in 128 nets.
    repair_timing    -237.371 ps, TNS -112,907.5 ps, 2,227 endpoints
          final      -197.665 ps, TNS  -59,122.9 ps, 1,805 endpoints
    repair_timing -hold   -53.434 ps -> -21.261 ps
    after the incremental route: WNS -295.9 ps, TNS -91.54 ns, hold -21.7 ps

The route kept no overflow. Of the 1,519 failing endpoints, 653 are output
registers (worst -295.9 ps) and 207 the spare (-249.3 ps), all of them
behind the push data multiplexers; the write descriptor head follows
(-195.6 ps), then the seg\_ descriptor registers (-127.6 ps) and the write
tracker's address (-94.5 ps).

4. Output stage data select
===========================

The worst path of section 3 runs from ``slot_valid_q[0]`` through the held
count, ``cut_through`` and a five-level buffer tree to the 1,024 push data
multiplexers, and from there through the slot and spare selects::

     460.0  clock at u_staging_buffer.slot_valid_q[0]/CLK (regs tree, late)
     662.8  _065885_ MAJx3 (held count)
    1160.9  wire16317 BUFx16f, 170.8 ps on the routed wire
    1577.0  _075543_ AO21x1, 322.7 ps behind an AND2x2 driving 46 fF
    1628.5  arrival at g_out_slot[0].entry_q[389]/D
    -295.9  slack

A beat is pushed only by a cut-through, which needs the staging macros empty,
or by a capture of a stored entry, so the registered ``stored_q`` selects the
same data as ``cut_through`` whenever a beat is pushed. The data multiplexers
now take ``stored_q`` (commit ``04fa3c1``). The function group passed on it:
bench 15 of 15 (539 Gb/s, 14 cycles, ``build/bench_stored``), coverage 3 of
3 and mutants with the same two survivors (``build/mutants_stored``).
Synthesis gives 72,663 cells, 17,456 flops and 10,119.3 um2.

5. Detailed routing
===================

The r12 global route (section 3) was routed in detail at 10 threads from
commit ``ae01576``'s ``flow/route.tcl``. It is the design's first detailed
route that converged: the violations fell from 36,394 after the first
iteration to none after the ninth, in 88 minutes and at 33 GB at most::

    [INFO DRT-0199]   Number of violations = 36394.     (iteration 0, 21 minutes)
    [INFO DRT-0199]   Number of violations = 6084.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 4251.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 9.         (iteration 4)
    [INFO DRT-0199]   Number of violations = 0.         (iteration 8)
    [INFO DRT-0198] Complete detail routing.

The routed database holds 1,107,671 um of wire and 1,087,255 vias. The r09
pass, from 860 overflow, had ended two iterations at 9,514 violations. With
extracted parasitics it reads WNS -281.5 ps, TNS -98.37 ns and hold
-17.4 ps at SS (the ECO stage's first report); the groups are gate enables
-85.9 ps, pw\_ outputs -115.9 ps, seg\_ input -49.3 ps, rotators -39.9 ps
and hw\_ outputs -17.4 ps.

6. ECO
======

The ECO stage repaired on the extracted parasitics and then lost the
database's wiring. Its repair went as planned::

    repair_design   Inserted 69 buffers in 96 nets.
    repair_timing   2,130 endpoints; final -150.8 ps estimated, 195 endpoints
    repair_timing -hold   -54.9 ps -> +10.0 ps, 1,752 hold buffers
    eco: 4674 nets to route again

but the detailed router then saw none of the existing signal wires (its
region query held 148,100 M2 shapes, where the routed database has 596,384
M2 vias alone) and routed from the new guides over them, with 1,668,126
violations at 30% of its first iteration and 44 GB of memory. The run was
stopped there. The final database was then made from the routed database
directly (``FINAL_SOURCE=6_route``), so it carries neither the ECO's setup
repair nor its hold buffers. An ECO that keeps the existing wires (read the
routed DEF into a scratch session, or route only the changed nets' guides)
is open.

7. Storage revision
===================

The storage revision's four latency misses were traced in a copy of the
sources (commit ``04fa3c1`` with the patch applied) and fixed there, and
``eco/storage.patch`` was generated again from that copy. It applies to
commit ``82074a6`` with no fuzz. The changes are in the specification,
sections 11.4 to 11.13.

* The header stream drains PDU records at one line every other cycle, so
  more record slots only delayed the stall (8, 10 and 12 slots each still
  failed a run). A first beat is now held while two or more of the four PDU
  record slots are in use, and the compaction stage waits only when a beat's
  record halves exceed the free entries of the line queue.
* The queued PDU update of section 11.6 now lets a descriptor of the same
  flow take it at C3 (one more select input in the update loop, no adder).
* When a head record and an input-parser cut fell in one cycle, the cut
  table entry was written with the head record's fields; two vector seeds
  other than the committed one corrupted payload through it.
* The register file registers the PDU record events before its counters,
  so the storage counters take a record one cycle later.

The bench on the patched copy of ``82074a6`` (run s12,
``signoff run signoff/witten_rpa.toml -D variant=storage --only design,bench``)
passes all ten storage runs at 539.1 Gb/s, with first-write latencies of
14 to 18 cycles; its only failed items are the four pending rows that no
longer fail, now removed. In the working copy, coverage passed (lines
99.35%, branches 98.57%) and mutants left three survivors of 30 (``~scout_hit``
in ``pdu_tracker.needs_next``, ``bank_enable_q[10]`` stuck at 1 on an SRAM
chip enable, and ``u_ahb_reset_sync.stage1_q`` without reset), which have no
better test yet. On eight further vector seeds (2 to 9, generated outside
the repository) 76 of 80 runs pass; the four misses were already failing on
the earlier patch: ``PDU_HOLD_COUNT`` reads 5 where seeds 4 and 7 expect 0
(the S1 hold fires where section 11.6 says it should not), seed 9's
``pdu_latency`` takes 19 cycles for three headers in one beat, and seed 7's
``pdu_cut`` takes 15 cycles where 14 are allowed (a header at a pass end).
Section 11.9 now describes the two latency cases.

Size and setup are not closed: 110,096 cells in the working copy and
110,121 by ``make storage-synth`` at ``82074a6`` (+51.7% over the base), and
-3.13 ns of setup on the synthesized netlist with ideal clocks (the earlier
patch: 108,615 cells, -3.49 ns). The head walk decides one header per cycle
from the previous one's result in about 100 cells, and the tracker holds two
header parsers where section 11.7 plans one. The revision was not placed in
this run.

8. Sign-off of the routed database
==================================

The final database (fill added to the routed one) was signed off as a
working run, in a worktree of commit ``e6da81a`` so that the RTL, netlist
and constraints are those the database was built from; it is not the
recorded clean-checkout run, and the lock was not beside it. It gave
SIGNOFF FAIL with 20 checks passed. Routing, DRC, LVS and IR failed only on
their pending rows, which no longer fail and are removed::

    FAIL  ir     fail pending/*: nothing fails under the pending row witten_rpa:ir: remove the row
                 Percentage drop  : 1.51 %   (VDD)     Percentage drop  : 1.02 %   (VSS)
    FAIL  drc    fail pending/*: nothing fails under the pending row witten_rpa:drc: remove the row
    OPEN  slack  setup/func/SS: -0.28146 ns ... 1764 of 38772 endpoints miss
                 hold/func/FF: -0.017368 ns ... 85 of 38765 endpoints miss
    OPEN  clocks port_skew/func/SS/core_clk: 0.1299 ns (at most 0.04705)
                 slew/func/TT: 264.38 ps (at most 60), bridge_write_data[1]$_DFFE_PP_/CLK

The DRC deck ran on 106 of the die's 529 windows, as the tool draws them,
and LVS traced metal and vias to the cells' pins (the kit has no LVS deck).
The clock slew is r11's AHB tree, which had no leaf level; the tree of
section 2 gives every AHB register a leaf buffer. The electrical check
found 123 pins over 0.32 ns at SS, on the output registers' push path among
others, and 16 ``scan_out`` ports driven straight by the AND gate beside
each chain's last register, which ``buffer_ports`` leaves alone because case
analysis holds those ports at 0. The stitch now puts a buffer beside each
pin (commit ``bac3076``). The record check
failed against r09's recorded figures, as a working run does.

On the same database the project's own checks gave: scan shift through all
16 chains (17,452 flops) passed, the floorplan check passed (starting
utilization 44.0% on the placed database), the SLVT share was 0.0%, and the
port-register skew failed (51.1, 114.7, 27.9 and 37.9 ps on seg, pw, hw and
ahb at SS). ``make views`` wrote the base's views from it, and the LEF check
passed on them.

===========================  ========================  ========================
Class                        r09 sign-off              r12 sign-off
===========================  ========================  ========================
Setup at SS                  -370.5 ps, 3,797 ends     -281.5 ps, 1,764 ends
Hold at FF                   -44.8 ps, 434 ends        -17.4 ps, 85 ends
Static drop VSS / VDD        15.1% / 7.3%              1.02% / 1.51%
Detailed route violations    9,514                     0
DRC, LVS                     13 of 16 rules, 552       pass, pass
                             shorts
Clock slew at TT             283.7 ps, 272 pins        264.4 ps, 78 pins
Port-register skew           133.7 ps                  129.9 ps
Checks passed                17                        20
===========================  ========================  ========================

9. Runs r13 and r14
===================

Run r13 built commit ``04fa3c1`` (push data select registered) and run r14
commit ``82074a6`` (held count registered as well), both with the tree of
``ae01576``, in ``build/r13`` and ``build/r14``. r13's global route was
stopped for r14.

============================  ==============  ==============  ==============
Stage (SS)                    r11             r13             r14
============================  ==============  ==============  ==============
Placement WNS / TNS           -12.7 / -0.07   -2.6 / -0.10    -8.1 / -0.015
After the tree and repair     -96.2 / -17.43  -94.7 / -6.15   -81.5 / -1.94
Endpoints over after repair   816             351             193
Hold buffers                  4,330           4,623           3,695
Global route, after repair    -197.7 (r12)    not run         -244.0, 1,643
Global route, rerouted        -295.9 / -91.5  not run         -303.1 / -106.4
============================  ==============  ==============  ==============

r13's tree met the insertion and skew targets (331.3/349.6/366.5/379.4/
409.9 ps), with 114 pins over 60 ps at TT and port spreads of 53.2 (seg),
69.4 (pw), 41.7 (hw) and 26.6 ps (ahb). Both RTL changes took the tree stage
from -96.2 ps and 816 endpoints to -81.5 ps and 193 endpoints, worst at
``u_ingress.count_lanes_q``.

On global routing parasitics r14 fell back to -244.0 ps after repair,
worst at ``pw_data[170]``, with 1,643 endpoints over, and to -303.1 ps
(TNS -106.4 ns, hold -85.4 ps) once the repaired cells were routed again.
The worst path shows both causes::

     564.8  clock at u_staging_buffer.out_select_q[3]/CLK (mean reference 398.7)
     840.7  place13836 BUFx12f, 164.8 ps on its routed wire
    1108.2  place5245 BUFx6f, 171.1 ps on its routed wire
    1144.9  arrival at pw_data[496], required 841.7, slack -303.1

The select register hangs on a long upper tree net, 166 ps after the mean,
and the data crosses two long wires on its way to the pin. As in r12, the
placement estimate misses most of the routed wire on the east side. The
floorplan puts the payload staging macros' east pair at x = 172.2 to about
212 um, 9 um from the core's east edge, along y = 61.4 to about 158 um,
which is half of the pw\_ pins' span. The output registers of those lanes
sit outside the macros' span or west of them: ``g_out_slot[0].entry_q[170]``
is placed at (186.5, 31.9) um, 56 um of Manhattan distance from its pin at
(223.4, 50.5) um. A register column between the staging macros and the east
edge is the next floorplan change.

10. Open, in order
==================

1. A column for the pw\_ output registers between the payload staging
   macros and the east edge (section 9), then route r14's RTL: its tree
   stage reads -81.5 ps, but its global route -244.0 ps at the pw\_ outputs.
2. An ECO stage that keeps the routed wires, so that the hold buffers and
   the setup repair reach the final database.
3. The ``scan_out`` buffers at the pins (commit ``bac3076``), not yet routed.
4. The pw\_ port registers, still 70 to 115 ps after the mean, and TT slew
   on the regs-tree leaves.
5. The context update loop read 92.0 ps on the routed r11 database, under
   the 100 ps kept for the storage revision (248.0 ps placed in r13).
6. The storage revision's size and its PDU header walk (section 7).
