.. ============================================================================
.. r18_write_tracker_and_slew.rst : write tracker flags, slew repair, record
.. ============================================================================

========================================================================
Run r18: the write tracker's flags, slew after repair, a clean-clone run
========================================================================

1. What was run
===============

Run r18 takes up the open items of run r16's record: the write descriptor
head path, which held 380 of the 552 failing setup endpoints of the r16c
sign-off, the 399 slew pins at SS, and the clock pins over 60 ps at TT. The
RTL change was judged at placement (p1), the global-route changes on r16's
placement with the tree of commit ``3229e39`` (x1), and two tree changes at
the tree stage (x2, x3). The sign-off run was then made with ``make signoff
RECORD=1 THREADS=8`` in a clean clone beside the locked limits (section 6).

2. Write tracker
================

The head load decision started with a six-bit zero test of the write
tracker's beats-left count (``current_left_q``) and a five-bit test of the
descriptor count. Both tests are now flags loaded together with their
counts (commit ``6ae88c5``), so the push decision and the head load start
from flops. The storage patch keeps the revision's own tracker and was
regenerated against the new base.

The lane count of the length check in the ingress was written as one
running sum, and synthesis kept the chain. It was the worst path after x1's
global route (-62.3 ps at ``count_lanes_q[4]``), and it is now a tree of
adders in the same cycle (commit ``40174ef``).

The table gives the placement figures (SS, ideal clocks, placement
parasitics).

==================  ==============  ==============  ==============
Figure              r16 (0f09460)   p1 (6ae88c5)    r18 (e85038b)
==================  ==============  ==============  ==============
WNS                 -40.4 ps        -4.3 ps         -4.2 ps
TNS                 -0.70 ns        -17.2 ps        -5.6 ps
seg in              -4.8 ps         +6.4 ps         +56.8 ps
pw out              +23.1 ps        +16.6 ps        +26.5 ps
context loop        n/a             +197.7 ps       +234.2 ps
byte enables        n/a             +224.5 ps       +205.0 ps
==================  ==============  ==============  ==============

3. Slew after repair
====================

Three multiplexer selects (``place14024`` from the payload queue's read
pointer, ``place13875`` from ``pair_valid_q`` and ``place13330`` from the
header splitter's ``send_slot_q[0]``) drove 44 to 51 loads after the tree
stage and 74 to 113 after global routing in r16c, at 0.43 ns of slew against
the 0.32 ns of the libraries. The setup repair at global routing had removed
25 buffers. These nets held 279 of the 399 pins of the sign-off's slew
failure at SS, and most of the others were scan enable nets to clock gate
copies.

Commit ``40174ef`` runs that repair with ``-skip_buffer_removal``, repairs
slew and load again after the hold repair, and lifts the scan enable's case
analysis for one more pass. On x1 the global route then left 21 pins over
0.32 ns at SS, the worst 0.348 ns, and the last pass buffered 7 nets.

x1 also ended on a script error after its database had been written
(``invalid command name "10"``). OpenROAD reads its script as it runs, and
the script had been edited in the working copy during the stage. Later
experiments ran from copies of the scripts.

4. Clock tree
=============

In the r16c sign-off 33 of the 34 clock pins over 60 ps at TT were on copies
of the header status gates with 18 and 19 registers (60.1 to 63.7 ps), and
the last was ``current_valid_q`` on a repeater net whose loads lay far from
its repeater (119.5 ps). Commit ``e85038b`` limits each gate copy to 16
registers. Two experiments on r16's placement also split the far loads of
one side of a buffer into chains of their own.

=====  ====================================  ==========  =============================  ========================
Run    Change                                Pins over   Register arrivals at TT (ps)   Port spread at SS (ps)
                                             60 ps (TT)  min/p10/median/p90/max         seg/pw/hw/ahb
=====  ====================================  ==========  =============================  ========================
t7     tree of commit 3229e39                4 (109.5)   241.8/256.0/266.7/276.4/292.7  39.9/74.1/47.1/7.2
x2     copies of 16, split chains            0 (57.7)    235.0/264.7/278.1/287.8/303.0  68.2/64.2/50.4/7.2
x3     copies of 20, split chains            6 (64.1)    234.2/263.5/277.2/288.1/303.9  67.4/66.3/58.8/7.2
=====  ====================================  ==========  =============================  ========================

The split chains delay the registers behind them by about 10 ps at the
median, and the seg spread widens from 39.9 to 68.2 ps, so that change was
not kept. The copies of 16 stand in run r18.

5. Storage revision size
========================

``make unit-sizes`` synthesizes the base and the storage revision with the
hierarchy kept (run u18). The revision adds 37,447 cells and 7,841 flops
against about 5,700 cells planned (specification, section 11.12).

=================  ===========  ==============  ========  ========
Unit               Base cells   Storage cells   Cells     Flops
=================  ===========  ==============  ========  ========
pdu_tracker        0            15,048          +15,048   +2,273
header_splitter    19,462       28,320          +8,858    +2,349
compaction_stage   0            8,542           +8,542    +1,735
cut_table          0            3,844           +3,844    +1,362
flow_context       3,059        4,820           +1,761    +378
register_file      2,255        3,355           +1,100    +224
others             47,979       46,273          -1,706    -480
total              72,755       110,202         +37,447   +7,841
=================  ===========  ==============  ========  ========

The PDU tracker holds two header parsers, a four-entry queue of 293-bit
segment records with three read ports and a 1,088-bit window, the header
splitter four PDU lines of 256 bits and their status and completion entries
in flops, and the compaction stage three 512-bit beat registers beside its
shifter. Size probes on edited copies (synthesis only, no bench or timing,
run ssize17, not committed) with one header parser, two PDU lines and no K2
register gave 103,579 cells and 14,466.2 um2, still more than the base
floorplan's free area holds. The feature therefore needs a smaller
structure before it can close in the base outline.

6. Clean-clone sign-off run
===========================

The run was started at commit ``40174ef`` in a clean clone beside the locked
limits, with its build folder linked to an empty folder. During placement the
clone was fast-forwarded twice, to ``d7319bf`` (incremental reroutes in the
global route stage allow congestion, so the stage keeps its database) and to
``e85038b`` (gate copies of 16, ``make unit-sizes``). Neither commit changes
an input of synthesis, floorplan or placement, and both were in place before
the stages that read them started, so the stamps of every stage are those of
a run of ``e85038b``. Nothing else in the clone was changed while it ran.
Because the clone was pulled during the run, r18 does not count as the
recorded run of one untouched commit. A second run, r19, was started from
an untouched clone of commit ``cf4491c``.

Its tree stage and global route read the figures below (SS, placement and
global-routing parasitics)::

    Timing at 4_cts      worst slack max -30.9   tns max -227.0   min +4.3
                         gate_split: 61 clock gates, 1446 copies of at most 16
                         Inserted 4154 hold buffers.
    Timing at 5_groute   worst slack max -47.4   tns max -261.7   min +7.2
                         overflow 0 after 9 iterations
                         Inserted 1502 hold buffers.
                         worst u_ingress.count_lanes_q[4], 17 XOR gates deep

Detailed routing converged in seven iterations (32,819, 4,997, 3,445, 83,
18, 7, 0) in 95 minutes at eight threads, with a peak of 34.5 GB. The final
report, with the extraction read back at both corners, gives::

    Timing at 6_final, slow corner, func mode
    worst slack max -52.8
    tns max -2498.4
    gate enables -10.2   seg in -10.0   pw out +27.9   pw in +43.5
    context loop +172.9   prediction +134.8   byte enables +130.1

The sign-off reads::

    OPEN  slack       setup/func/SS: -0.052755 ns, u_staging_buffer.held_count[0]
                      to u_staging_buffer.write_head[60]; 228 of 38940 endpoints
                      miss, by 2.537 ns in all
                      hold/func/FF: -0.005205 ns, scan_in[11] to
                      u_staging_buffer.g_write_entry[12].entry_q[72]/SI; 1 endpoint
    OPEN  electrical  slew/func/SS: 5 pins over; worst _081582_/A2 0.3412 ns
    OPEN  clocks      port_skew/func/SS/core_clk: 0.051235 ns (at most 0.04705),
                      u_staging_buffer.out_select_q[6]/CLK at 0.2972, mean 0.3484;
                      3 of 2322 port registers over
                      slew/func/TT: 93.441 ps (at most 60),
                      u_staging_buffer.write_count_q[4]/CLK; 13 of 17467 pins over
    PASS  ir          VDD 1.185% (8.29 mV), VSS 0.79%
    PASS  routing, drc, lvs, gatesim, power, equiv, rtl, crossings, bench,
          coverage, mutants, grid, macros, corners, parasitics, placement
    SIGNOFF OPEN witten_rpa-base (not signed off): 25 passed; open: slack,
          clocks, electrical

The table compares the last three routed sign-offs.

=====================  ===============================  ===============================  ===============================
Figure                 r12 (working)                    r16c (working)                   r18 (clean clone)
=====================  ===============================  ===============================  ===============================
Setup at SS            -281.5 ps, 1,764 endpoints       -219.7 ps, 552 endpoints         -52.8 ps, 228 endpoints
TNS                    -89.4 ns                         -21.5 ns                         -2.54 ns
Output budgets         -102.1 ps, 256 endpoints         -4.0 ps, 1 endpoint              met
Hold at FF             -17.4 ps, 85 endpoints           -4.0 ps, 2 endpoints             -5.2 ps, 1 endpoint
Slew pins at SS        123                              399                              5
Port-register skew     129.9 ps, 873 registers          65.1 ps, 9 registers             51.2 ps, 3 registers
Clock pins over 60 ps  78 at TT, worst 264.4 ps         34, worst 119.5 ps               13, worst 93.4 ps
IR drop                VDD 1.51%, VSS 1.02%             VDD 1.18%, VSS 0.94%             VDD 1.185%, VSS 0.79%
Storage margins        context loop 92.0 ps             byte enables 22.7 ps             all above 130 ps
=====================  ===============================  ===============================  ===============================

The sign-off's figures were written to ``runs/signoff.csv`` by the run
(``RECORD=1``), replacing those of r09. The project's own checks on the final
database: the four-state check, the SLVT share (0.0%), the scan shift (16
chains, 17,463 flops), the floorplan check (44.0% starting utilization) and
the LEF check passed, and the port-register skew check failed (39.1, 70.8,
59.9 and 4.2 ps at SS for seg, pw, hw and ahb, against 30 ps). ``make
signoff`` then built the storage revision, which stops at placement as in
run s16.

The setup misses left are the write descriptor head again, now from the held
count through the cut-through test, and the 17-gate lane count. Commit
``8de7b2e`` splits the lane count over two cycles. Its working run p2 met
setup at placement and read -19.9 ps at global routing, with the worst path
now the segment input (``seg_valid`` to ``desc_sequence``). It was not routed.

7. Recorded run r19
===================

Run r19 is ``make signoff RECORD=1 THREADS=8`` in an untouched clean clone of
commit ``cf4491c`` (the lane count over two cycles), beside the locked limits,
with nothing pulled or changed while it ran. Its placement, tree stage and
global route gave exactly the figures of the working run p2 at six threads.
Detailed routing converged in six iterations (33,743, 5,282, 3,976, 122, 1,
0) in 85 minutes. The sign-off reads::

    OPEN  slack       setup/func/SS: -0.046723 ns, u_header_splitter.send_slot_q[0]
                      to hw_data[34]; 236 of 39066 endpoints miss, by 2.494 ns in all
                      hold/func/FF: -0.007486 ns, scan_in[12] to
                      u_staging_buffer.g_write_entry[11].entry_q[42]/SI; 2 endpoints
    OPEN  electrical  slew/func/SS: 98 pins over; worst
                      u_payload_aligner.g_plan_entry[2].u_entry_gate.gate_cell_copy15/SE
                      0.3714 ns; 40 at TT and FF
    OPEN  clocks      slew/func/TT: 121.09 ps (at most 60), core_read_data[1]/CLK;
                      21 of 17507 pins over; port-register skew passes (36.9 ps)
    PASS  ir          VDD 1.202% (8.41 mV), VSS 0.852%
    PASS  routing, drc, lvs, gatesim, power, equiv, rtl, crossings, bench,
          coverage, mutants, grid, macros, corners, parasitics, placement
    SIGNOFF OPEN witten_rpa-base (not signed off): 25 passed; open: slack,
          clocks, electrical

Against r18, setup is 6 ps better and the port-register skew passes, but
the scan enable nets of the plan entry gate copies are over the slew limit
again (98 pins at SS), 21 clock pins are over 60 ps at TT, and the seg\_
input misses by 28.9 ps in the final report, which commit ``5b72d97``
addresses. The figures of ``runs/signoff.csv`` are r19's. The project's own
checks on r19's final database: the four-state check, the SLVT share, the
scan shift, the floorplan check (44.1%) and the LEF check passed, and the
port-register skew check failed (pw 71.4 ps, hw 49.5 ps at SS, against
30 ps).

8. Not checked, and weaknesses
==============================

* r18's clone was fast-forwarded twice during placement. The stamps show
  that no stage read a changed file, but the run is not a sign-off run of
  one untouched commit, and its figures stand as those of a clean-clone run.
* The 5 slew pins at SS, the 13 clock pins over 60 ps at TT and the hold
  miss on the scan link from ``scan_in[11]`` were read only at their worst.
* The ECO stage was run on a copy of r18's routed database (eco18, six
  threads). Its extraction read -52.8 ps, as the final report did. It
  buffered 31 slew nets, repaired setup to +0.082 ps on mixed parasitics
  (the changed nets on wire-load models, EST-0027) and added 464 hold
  buffers, so 1,156 nets were to be routed again. The router's first
  iteration then held 42.8 GB after 25 minutes, with other runs needing the
  memory, and it was stopped. The ECO stage stays out of the final stage's
  path.
* The output selects are now the earliest pw\_ port registers (297.2 ps
  against a mean of 348.4 ps), where in r16c they were the latest. The move
  of late registers to on-time nets in commit ``3229e39`` overshoots for them.
* The storage revision was not placed (section 5), so its timing and the
  comparison of its placed database with the base's were not run.
* Size probes of section 5 were run on edited copies that are not in the
  repository, with no bench or timing, and are estimates of size only.
