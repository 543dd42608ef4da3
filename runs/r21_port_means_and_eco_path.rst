.. ============================================================================
.. r21_port_means_and_eco_path.rst : port-register delays, ECO in the path
.. ============================================================================

=====================================================================
Run r21: port registers held to their mean, and the ECO in the path
=====================================================================

1. What was run
===============

Run r21 takes up the two sign-off misses of the recorded run r20 (commit
``b6e8a51``): setup on 186 endpoints (-64.4 ps) and the port-register skew
(56.5 ps against 47.05 ps). The tree changes were judged at the tree stage
and at global routing on run p3's placement (runs e5 and e6). The recorded
run r21 is ``make signoff RECORD=1 THREADS=8`` in an untouched clean clone of
commit ``8b12de9``, beside the locked limits.

2. Port registers after the tree
================================

The sign-off measures each port register's clock arrival against the mean of
all 2,322 port registers of ``core_clk`` and allows 47.05 ps. In r20 the
segment input registers were the early ones (``beat_valid`` at 307.3 ps
against a mean of 363.8 ps). Run e5 delays the free leaves that arrive more
than half a buffer ahead of the gated registers' mean, which brought the seg
spread from 72.4 to 25.2 ps. Read against the port registers' mean (405.8 ps
at the tree stage, hold-check arrivals), e5 still left 2 registers more than
47.05 ps early and 8 more than 40 ps early:

==============================================  ==========  =============
Register (e5 tree, SS)                          Arrival ps  Clock net
==============================================  ==========  =============
``u_staging_buffer.slot_valid_q[0]``            351.7       leaf 121, 14 loads
``u_staging_buffer.out_select_q[0]``            354.0       gate delay buffer net
``u_staging_buffer.out_select_q[3]``            365.0       gate delay buffer 222
``u_staging_buffer.held_count[0]``              367.3       shared net
==============================================  ==========  =============

These are the pw\_ output selects and valid flags, which the late-register
step of r16 had moved onto nets shared with gate delay buffers, so e5's leaf
delays (registers-only leaves) never reached them. Run e6 adds a last step to
the tree: a port register more than 30 ps ahead of the port registers' mean
(placement estimate, mean of early and late) is hung behind one or two BUFx2
delay buffers of its own. It moved 12 registers on 7 nets with 11 buffers.

=====================================  ==========  ==========  ==========
Figure at the tree stage (p3, SS)      p3-tree     e5          e6
=====================================  ==========  ==========  ==========
Largest deviation from port mean       not read    54.1 ps     33.3 ps
Spread seg, pw, hw                     72.4 ps,    25.2 ps,    25.2 ps,
                                       76.5 ps,    76.5 ps,    41.9 ps,
                                       93.6 ps     49.4 ps     49.4 ps
Worst clock-pin slew, TT               57.6 ps     57.6 ps     57.6 ps
Setup after tree repair (WNS, TNS)     -20.4 ps,   -12.3 ps,   -12.3 ps,
                                       -47.8 ps    -20.3 ps    -20.3 ps
Setup at global route                  -12.0 ps    -29.4 ps    -29.9 ps
=====================================  ==========  ==========  ==========

At global routing e6 reads -29.9 ps (TNS -86.8 ps) on the segment input
(``seg_byte_valid[58]`` to ``u_ingress.arriving_q[4]``), against -6.2 ps on
that path in r20. The input budgets count from the registers' mean arrival,
which the leaf delays raised, so the inputs lost about 24 ps. The ECO stage,
which brought that group from -30.1 to +1.1 ps on r20's database (run
eco20b), now repairs it in the final path. The hw\_ spread of 49.4 ps stays
over the plan's 30 ps, because the header output gate copies arrive late
behind the repeaters of their long tree nets (section 5 of the r20 record).

Run e7 started the port-register step at 12 ps of lead instead of 30 ps
(one BUFx2 per 22 ps, 367 registers on 45 nets, 52 buffers). The largest
deviation fell only from 33.3 to 29.5 ps, and the seg spread rose from 25.2
to 30.4 ps. The late registers hold the spread (hw 95th percentile 435.2 ps,
pw 422.9 ps), on the gated output branches behind the repeaters of the long
tree nets, and no delay on the early side moves them. e7 was not kept.

3. Recorded run r21
===================

The recorded run reached the ECO stage and was then stopped, together with
every other process, when the machine was replaced. Its databases went with
the machine's cache, so the ECO repair's result is not known and no sign-off
was run. The figures it gave are these:

===================================  ===============================
Stage (r21, SS)                      Figure
===================================  ===============================
Placement                            +5.7 ps
Tree                                 as e6
Tree repair                          -12.3 ps, TNS -20.3 ps, hold +4.5 ps
Global route                         -29.9 ps, TNS -86.8 ps, 0 overflow, 1,211 hold buffers
Detailed route                       0 violations
Routed, extracted (ECO input)        -66.3 ps, TNS -3.05 ns, hold +1.6 ps
===================================  ===============================

The routed worst path is the segment input (``seg_byte_valid[58]`` to
``u_ingress.arriving_q[5]``), followed by the rotators (-26.1 ps) and the
gate enables (-4.7 ps). The pw input group read +7.8 ps.

4. The context loop group
=========================

The report group named context loop ran from and to every register of the
flow context. The C4 result register's flops carry the names of the nets that
they drive (``context_read_data``, ``lookup_expected``, ``lookup_offset``,
``lookup_in_order``), so the group's worst path was the bank select from
``read_select_q`` to ``read_data_q``, and every figure given for the loop up
to r20 (+85.6 ps routed, +143.2 ps at global route) was the bank select's.
The group now ends at the result register, and the bank select has a group of
its own. On e6's global-route database the update loop itself reads
+21.1 ps, from ``late_ahb_write_q`` through the bypass select, the sequence
compare and the 32-bit adder to ``context_read_data[30]``, against the 100 ps
that the base keeps for the storage revision.

5. Synthesis relaxed every cone to the longest one
==================================================

Yosys's default ABC script for a Liberty target (``&dch -f``, ``&nf``) maps
every cone only as fast as the block's longest path, which was 801 ps
(``abc -D 941``), an OR3 carry chain of a register file counter. The update
loop therefore came out with about 780 ps of logic. A lower ``-D`` (500 and
650 ps) changed nothing (10,163.8 um2 in each). Three scripts were compared on
the netlist with ideal clocks:

=======================================  ==========  ===========  ============
Script (netlist, ideal clocks, SS)       Area um2    Update loop  Worst setup
=======================================  ==========  ===========  ============
Default (``&dch -f; &nf``)               10,163.8    +28.3 ps     -2.3 ps
A: ``&syn2`` ahead of the choices        +2%         +230.2 ps    not kept
B: ``&b -d`` balancing                   no gain     not kept     not kept
C: ``&if -g -K 6; &dch -f`` ahead        10,178.8    +232.4 ps    0 ps
=======================================  ==========  ===========  ============

Script C is in the flow from commit ``b6e4656`` (``flow/abc_delay.script``):
73,557 cells (+627), ABC's longest path 657 ps, and the register file
counters +170.2 ps where they read -2.3 ps. The starting utilization of the
base rises by 0.07 points. On the storage revision the same script took the
netlist from -436.9 to -360.8 ps, but its update loop reads -253.9 ps
(-178.4 ps with the default script), so the storage loop is too deep by its
structure and not by mapping. The script also gave the storage revision 1.3%
more area (15,083.9 against 14,892.5 um2), and its placement then stopped at
100.1% of the free area (GPL-0301) in the first CI run of that commit, so
from commit ``d242315`` the storage revision keeps yosys's default script. The
recorded run of ``b6e4656`` (r22) was stopped in placement for the same
reason, and r23 is the recorded run of ``d242315``.
