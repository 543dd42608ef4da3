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
Largest deviation from port mean       --          54.1 ps     33.3 ps
Spread seg, pw, hw                     72.4, 76.5, 25.2, 76.5,  25.2, 41.9,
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
