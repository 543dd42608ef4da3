.. ============================================================================
.. r16_output_stage_and_tree.rst : output stage placement, tree slew, record
.. ============================================================================

==================================================================
Run r16: the output stage beside its pins, and a tree within slew
==================================================================

1. What was run
===============

Run r16 takes up the open items of run r12's record: the pw\_ outputs, which
r14's global route missed by 303.1 ps, the clock pins over 60 ps at the
typical corner, and hold at the fast corner. Each change was judged at the
stage that first shows it. The output stage was judged at placement (runs
r15 and r16 in ``build/r15`` and ``build/r16``) and the clock tree at the
tree stage, first on copies of r14's placed database (tree experiments t1 to
t6) and then on r16's (t7). Commit ``0f09460`` was then built from a clean
clone with ``make signoff RECORD=1 THREADS=10``, beside the locked limits, as
the recorded sign-off run (section 5).

2. Output stage placement
=========================

r14's worst global-route path ran from ``out_select_q[3]`` to
``pw_data[496]``. The select copy that drove the enables of every lane
spanned the whole east edge, and the output registers and multiplexers did
not fit the 16 um strip beside the staging macros. Two changes were made at
commit ``5500149``. Each of the nine select copies now drives the lanes whose
pins stand together (specification, section 9.1), and the strip is 22.5 um
(section 7.2), which keeps the macro pairs in the east half of the core as
the floorplan check requires.

Placement of that commit (r15) still left the cone of a tenth of the pw\_
bits west of the macros. The output multiplexer of ``pw_data[3]`` stood at
(92.5, 113.9) um, 130 um from its pin at the south-east corner::

    _074009_/Y (AO21x1)       322.3 ps   at ( 92.5, 113.9)
    place11193/Y (BUFx12f)    485.3 ps   134.0 ps on the wire east
    pw_data[3] (out)          526.3 ps   slack -83.3 ps

    slot registers  x min 78.0  p10 89.9  median 200.6  p90 219.2 um

Global placement weighs the wires of the output cone equally wherever it
stands between the merge, the macros' read channel and the pin, and spreads
the cells out of the crowded strip. At commit ``0f09460`` each pw\_ output's
cone, back to its registers through nets of at most four loads, is set in a
row beside its pin before global placement, one column per logic level
(3,212 cells), and held fixed until global placement ends. Legalization,
repair and the tree then treat those cells as any other.

The table gives the placement figures (SS, ideal clocks, placement
parasitics).

==================  ==============  ==============  ==============
Figure              r14 (82074a6)   r15 (5500149)   r16 (0f09460)
==================  ==============  ==============  ==============
WNS                 -8.1 ps         -83.3 ps        -40.4 ps
TNS                 n/a             -1.84 ns        -0.70 ns
pw out              n/a             -83.3 ps        +23.1 ps
seg in              n/a             +26.9 ps        -4.8 ps
worst endpoint      n/a             pw_data[3]      write_head[67]
==================  ==============  ==============  ==============

The recorded run's placement (10 threads) gave exactly the figures of the
working placement in ``build/r16`` (8 threads).

3. Clock tree slew
==================

On r14's tree 144 clock pins were over 60 ps at the typical corner. Reading
the nets behind them gave two kinds. Upper tree nets of the register tree
reached leaf buffers 100 to 180 um away with a single BUFx12 (the worst,
``clknet_5_23_0_core_clk_regs``, drove three leaves across the staging macros
with 142.1 ps), and the gate tree's leaves drove 17 gates over 65 to 84 um.
The tree builder wires its last level straight to the leaf buffers, and its
gate clusters of 16 within 30 um grew wider once legalized.

Each experiment below was run on a copy of r14's placed database with the
tree stage of the commit under test and read with ``flow/tree_report.tcl``
(arrivals at TT) and ``scripts/port_skew.tcl`` (port spread at SS).

=====  ====================================  ==========  =============================  ========================
Run    Change                                Pins over   Register arrivals at TT (ps)   Port spread at SS (ps)
                                             60 ps (TT)  min/p10/median/p90/max         seg/pw/hw/ahb
=====  ====================================  ==========  =============================  ========================
r14    tree of commit 82074a6                144         261.7/269.8/276.3/285.1/324.1  45.2/64.5/37.0/37.7
t1     wire buffers every 50 um, gates       30          246.0/256.4/267.2/277.5/314.8  not read
       within 20 um
t2     t1 and gate clusters of twelve        25          246.0/255.2/263.8/271.1/311.5  38.3/67.2/30.8/35.4
t3     t2 and repeaters before balancing     71          227.7/251.7/272.6/295.7/305.2  110.9/92.2/69.3/35.3
t4     t2 and repeaters after balancing      2           227.7/267.6/282.0/288.4/304.4  92.3/94.9/83.8/35.3
t5     t4 with a chain per side of the       1 (60.1)    227.7/267.6/282.1/288.9/304.4  92.3/94.9/83.8/45.9
       driver
=====  ====================================  ==========  =============================  ========================

In t3 the repeaters made the free registers 21 ps earlier (mean 344.0 to
323.1 ps at SS), so the balancing moved gates up the tree, and the nets they
joined carried 29 and 38 loads over 120 um. The repeaters were therefore
moved after the balancing. In t4 and t5 the core reset synchronizer's last
stage, which gates seg_ready, pw_valid and hw_valid, was the earliest port
register at 328.2 ps. A pass that would delay early port registers (t6)
found none more than 30 ps ahead of the free registers' mean, because the
spread came from late registers, so it was not kept. Commit ``0f09460`` holds
t5's tree.

On r16's placement the same tree (working copy of the recorded run's tree
stage) gave the figures below. Four pins were over 60 ps, the worst 109.5 ps
on a repeater net whose four loads spread over 142.7 um. The nine output
selects stood beside pw_ready on two leaves of their own at the east edge,
80 ps after the free registers' mean, and they were the latest pw\_ port
registers. Commit ``3229e39`` moves every free register more than 30 ps late
to an on-time free net within 40 um, or gives the late registers of one leaf
a BUFx4 leaf fed from the free tree buffer that best suits the mean (t7).

=====  ==========  =============================  ========================
Run    Pins over   Register arrivals at TT (ps)   Port spread at SS (ps)
       60 ps (TT)  min/p10/median/p90/max         seg/pw/hw/ahb
=====  ==========  =============================  ========================
r16    4 (109.5)   241.8/256.0/266.7/276.2/328.0  39.9/90.9/47.1/7.2
t7     4 (109.5)   241.8/256.0/266.7/276.4/292.7  39.9/74.1/47.1/7.2
=====  ==========  =============================  ========================

Read at SS, the recorded run's tree gives register arrivals of
322.1/345.2/357.8/372.4/430.0 ps (min/p10/median/p90/max). It meets the
specification's 40 ps from the 10th to the 90th percentile (27.2 ps) and
misses its 420 ps insertion delay at the output selects' leaves. The AHB
registers arrive within 6.5 ps of one another.

t7 moved 85 registers. Running the repeater pass twice, so that a repeater
with loads on both sides of it is split again (t8, on t7's commit), left 10
pins over 60 ps instead of 4 and raised the median arrival at TT from 266.7
to 277.7 ps, so it was not kept. The timing repair against the tree (``cts_repair``)
read -154.7 ps on r16's tree and -81.4 ps on t7's (run r17 in
``build/r17``), the worst in both the write descriptor head; the pw\_
outputs read +3.9 and +65.9 ps.

4. Hold margin
==============

r12's extracted hold at FF read up to 22 ps below the flow's figure on scan
links into the staging buffer (-17.4 ps on 85 endpoints, sign-off). Global
routing now repairs hold with 20 ps of margin instead of 5 (commit
``5500149``).

5. Recorded sign-off run
========================

The run was started at commit ``0f09460`` in a clean clone beside the
locked limits, with its build folder linked to an empty folder, and nothing
in the clone was changed while it ran.
Its synthesis, floorplan and placement matched the working copies, and its
tree-repair stage read the figures below (SS, placement parasitics, budgets
from the mean register arrival)::

    Timing at 4_cts, slow corner, func mode
    worst slack max -154.7      (u_staging_buffer.write_head[46])
    tns max -9653.6
    worst slack min 4.7
    gate enables   -23.3    seg in   -0.3    pw out   +3.9    pw in  +104.5
    context loop  +177.0    prediction  +161.5    byte enables  +69.4
    Inserted 3877 hold buffers.

Its global route then ended its thirty congestion iterations with overflow
left in three gcells, one track each::

    M4   914398   394512   43.14%   1 / 0 / 2
    M6   928642   266732   28.72%   1 / 0 / 1
    Total                            2 / 0 / 3
    comment: capacity:22 usage:23 overflow:1
    bbox = (136.8000, 53.0100) - (137.3700, 53.5800)

All three lie in the band between the south bank row (top at 44.2 um) and
the staging macros (bottom at 61.4 um), at x 137 and 164 um, where the
macros' write data and the output registers' inputs run east to the strip.
The route stage starts only from a global route without overflow
(``flow/route.tcl``), so the run was stopped during the repair that follows
the global route, and it produced no sign-off. The same placement with the
tree of commit ``3229e39`` (run r17) left 58 overflow after thirty
iterations, because its late-register leaves added wires at the east edge.

6. Routed working run
=====================

A commit on top of ``0f09460`` (``7ccc99e`` in that worktree, landed on the
main line as ``5409f3e``) derates M4 to M7 by 0.10 instead of 0.15 in global
routing. It was run from the recorded run's tree-repair database, in a
worktree of that commit (``/work/r16b``), with the stage scripts called one
by one, so it is a working run and not the recorded one. Its global route
ended with no overflow after 13 iterations in 7 min 17 s. The setup repair
that follows ended at -132.8 ps, and then the hold repair with 20 ps of
margin found 14,470 endpoints short and printed no progress for 40 minutes.

A second commit (``be04f31``, landed as ``c23959f``) repairs hold with 10 ps
of margin instead. It was run the
same way from the same database (run r16c, ``/work/r16c``), and found 932
endpoints short and inserted 915 hold buffers. Run r16b was stopped once
r16c reached detailed routing. The table compares the global routes (SS,
global routing parasitics).

=================  ==========================  ==========================
Figure             r14 (82074a6)               r16c
=================  ==========================  ==========================
Overflow           0                           0 (13 iterations)
WNS after repair   -244.0 ps                   -132.8 ps (191 endpoints)
WNS after route    -303.1 ps                   -208.0 ps
TNS                -106.4 ns                   -13.2 ns
Hold               -85.4 ps                    +10.0 ps
pw out             -303.1 ps (pw_data[496])    +7.9 ps (pw_address[53])
seg in             -29.0 ps                    -3.9 ps
gate enables       -85.5 ps                    -8.6 ps
=================  ==========================  ==========================

The worst endpoints after the repair are the write descriptor head
(``write_head``), whose load decision comes from the write tracker's count
(``current_left_q``) through about twelve cells and 100 ps of wire.

7. ECO stage
============

r12's ECO stage ended its router's first iteration at 1.67 million
violations and 43 GB and was stopped. It was examined on copies of r12's
routed database (``build/base/6_route.odb``) at four threads. The suspected
causes were not it. The database holds 996,729 route guides on 89,833 nets,
every one of them routed, and the router reads the existing wires whole
(after its setup, with no iteration run, it reported 1,107,671 um of wire
and 1,087,255 vias, as at the end of the route stage). It assigns tracks to
every net with a guide, and in its first iterations it routes only the nets
without wires, laying them across the kept ones and clearing the shorts in
the next iteration. On a 64 um corner with the wires of 40 nets removed it
went from 102 violations (41 shorts) to 0 in one iteration, with 4.9 GB,
and 89,787 of the 89,833 nets kept their wires.

On the whole block the router's first iteration works through 3,136 tiles
of 4 um and grows by about 32 MB per tile, so every whole-block run passed
14 GB within the first tenth of the iteration, the limit set for these
experiments, and was stopped. The ECO stage therefore needs the route
stage's memory (35.8 GB at ten threads) and has not been run to the end.
Commit ``3229e39`` makes it also remove the wires of nets whose pins changed
on cells that stayed (pin swaps, clones and removed buffers: 4,947 nets
against 4,674), and lets its incremental global route end with congestion,
which had stopped it with GRT-0116. The repair in that stage runs on wire
load models (``EST-0027 no estimated parasitics``) rather than on the
extracted parasitics, and this is not fixed. The router's own check of the
reloaded routed database also reported 25 spacing violations on M2 in a
20 um box where the route stage had ended at 0; the cause was not found.

8. Routing and sign-off of run r16c
===================================

Detailed routing of r16c converged to no violations in six iterations
(33,281, 4,780, 3,580, 109, 1, 0) in 74 minutes at ten threads, with a peak
of 35.4 GB. The final database, its views (LEF check passed) and the base
part of ``scripts/signoff.sh`` followed in the same worktree. The final
report of the flow had timed the database without its extraction (section
9); run again with the extraction read back, it gives::

    Timing at 6_final, slow corner, func mode
    worst slack max -219.7
    tns max -21391.1
    gate enables -22.0   seg in -10.6   pw out -7.4   pw in +113.4
    context loop +99.0   prediction +147.0   byte enables +22.7

The sign-off of the final database (working run, lock compared) reads::

    OPEN  slack    setup/func/SS: -0.21973 ns, u_staging_buffer.current_left_q[2]
                   to u_staging_buffer.write_head[53]; 552 of 38670 endpoints miss,
                   by 21.53 ns in all
                   output_setup/func/SS: -0.004041 ns, out_select_q[8] to
                   pw_address[62]; 1 of 1027 endpoints miss
                   hold/func/FF: -0.004021 ns, scan_in[11] to
                   u_staging_buffer.g_write_entry[8].entry_q[69]/SI; 2 of 38663 miss
    OPEN  electrical  slew/func/SS: 399 pins over, worst place14021/A 0.45 ns;
                   141 at TT, 122 at FF
    OPEN  clocks   port_skew/func/SS/core_clk: 0.065143 ns (at most 0.04705),
                   u_staging_buffer.out_select_q[6]/CLK at 0.4157, mean 0.3506;
                   9 of 2321 port registers over
                   slew/func/TT: 119.47 ps (at most 60),
                   u_staging_buffer.current_valid_q/CLK; 34 of 17463 pins over
    PASS  ir       VDD 1.18% (8.27 mV), VSS 0.94%
    PASS  routing, drc, lvs, gatesim, power, equiv, rtl, crossings, bench,
          coverage, mutants, grid, macros, corners, parasitics, placement

The table compares the two routed sign-offs.

=====================  ======================================  ======================================
Figure                 r12 sign-off (r11's RTL and tree)       r16c sign-off
=====================  ======================================  ======================================
Setup at SS            -281.5 ps, 1,764 endpoints, -89.4 ns    -219.7 ps, 552 endpoints, -21.5 ns
pw\_ outputs           -102.1 ps, 256 endpoints                -4.0 ps, 1 endpoint
Hold at FF             -17.4 ps, 85 endpoints                  -4.0 ps, 2 endpoints
Slew pins at SS        123                                     399
Port-register skew     129.9 ps, 873 registers over            65.1 ps, 9 registers over
Clock pins over 60 ps  78 at TT, worst 264.4 ps                34 at TT, worst 119.5 ps
Unbuffered outputs     16 scan_out ports                       none
IR drop                VDD 1.51%, VSS 1.02%                    VDD 1.18%, VSS 0.94%
Routing, DRC, LVS      pass                                    pass
=====================  ======================================  ======================================

The setup misses are now the write descriptor head: its load decision comes
from the write tracker's remaining-beat count through the ready test, the
push count and the pop, about twelve cells and 100 ps of wire, into 76
head flops. Registering the count's zero and one tests alongside the count
would take about three cells off that path. That change meets the storage
patch's hunks in the same lines, so it was left for the next run. The 399
slew pins at SS were not read in this run, beyond their two worst
(``place14021/A`` and ``_087407_/A1``, both 0.45 ns).

9. Not checked, and weaknesses
==============================

* The final report (``flow/final_report.tcl``) extracted and wrote the SPEF
  but timed the design without reading it back, so it reported +1.5 ps at
  SS with no wire parasitics. It reads the SPEF at both corners since
  commit ``447842c``; every earlier routed figure of the run table came from
  the ECO stage's report or the sign-off, not from this report.
* r16c is a working run: its database comes from the recorded run's tree
  stage (commit ``0f09460``) and its global route and later stages from
  the two global-routing commits on top of ``0f09460`` (``5409f3e`` and
  ``c23959f`` on the main line). No recorded clean-checkout run reached
  sign-off.
* The tree of commit ``3229e39`` (late free registers moved) and the revised
  hold margin were not routed together; r17's global route left 58
  overflow at the old derating and was stopped.
* The sign-off ended with SIGNOFF FAIL, 25 checks passed, slack, clocks and
  electrical open, and record failed, because its figures differ from
  those recorded by the r09 run (setup -219.7 against -370.5 ps, hold -4.0
  against -44.8 ps, cell area 12,999 against 13,395 um2, excepted endpoints
  2,354 against 2,336). It was not run with ``RECORD=1``. Power was
  175.9 mW.
* The project's own checks on the final database: the four-state check,
  the SLVT share (0.0%), the scan shift (16 chains, 17,459 flops), the
  floorplan check (44.0%) and the LEF check passed; the port-register skew
  check failed (39.8, 90.9, 47.1 and 7.2 ps at SS for seg, pw, hw and ahb).
