.. ============================================================================
.. r30_recorded_signoff.rst : recorded run r30 with the reset gates and the threshold swap
.. ============================================================================

=============================================================
Run r30: reset gates and threshold swap in one recorded run
=============================================================

1. Run
======

Run r30 is ``make signoff RECORD=1 THREADS=14 STORAGE_THREADS=1`` in an
untouched clean clone of commit ``3d7d0df``, beside the lock. It takes the
reset gates of ``flow/reset_last.v`` and the threshold-swap stage (record of
r29, sections 4 and 5). It started at 15:32; two earlier starts of the same
run were stopped within 25 minutes, because the pending rows of the base's
slack would have failed a passing slack check and because the stream lacked
the SLVT LEF (run v30). The base used 14 threads and the storage revision's
placement 1, so that the two together held the 15 cores.

=========================  ==========  ==========  ==========  ==============
Stage (base)               Setup SS    TNS         Hold        Time, peak
=========================  ==========  ==========  ==========  ==============
Placement                  -3.5 ps     -5.4 ps     +1.9 ps     37 min
Tree and its repair        +0.3 ps     0           +4.0 ps     17 min
Global route               -8.7 ps     -11.0 ps    +7.5 ps     overflow 0
First route, extracted     -61.7 ps    -2,872 ps   +3.9 ps     94 min, 37.5 GB
ECO repair (estimate)      -20.5 ps                +10.0 ps    256 hold buffers
ECO route, extracted       -42.0 ps    -1,138 ps   +8.7 ps     91 min, 37.4 GB
Threshold swap             +11.4 ps    0           +8.7 ps     290 cells
=========================  ==========  ==========  ==========  ==============

The netlist with the reset gates placed as in x29, and the floorplan check
read 44.41% against its bound of 44.44%. The tree and global route came out
better than r29's (+0.3 against -1.6 ps, -8.7 against -30.9 ps), the first
route worse (routing 35,476 violations in its first pass against 33,761). The
ECO repair stopped 20.5 ps short on 69 endpoints of
``u_staging_buffer.write_head`` instead of reaching its 30 ps margin, and the
route after it took another 21.5 ps. The threshold swap then closed setup
from -42.0 to +11.4 ps in one pass over 109 paths:

::

    eco_vt: before: setup -42.0 ps, hold 8.7 ps, margin 10.0 ps
    eco_vt: pass 1: 109 paths under the margin, 290 cells swapped, 0 undone for hold; setup 11.4 ps, hold 8.7 ps
    eco_vt: 290 cells changed threshold; cells by threshold: L 74806 R 17817 SL 282

After the swap the context update loop is the worst group of the block
(+11.4 ps into ``context_read_data[34]``), against the 100 ps that the plan
keeps for the storage revision.

2. Sign-off of the base
=======================

::

    PASS  slack        42 of 42 items passed, 745 s
    PASS  drc          3 of 3 items passed, 1496 s
    PASS  ir           2 of 2 items passed, 1600 s
    PASS  routing      6 of 6 items passed, 2172 s
    SIGNOFF PASS witten_rpa-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met at every corner and in both modes (worst +11.4 ps at SS), hold
too (worst +8.7 ps at FF). Clocks pass with 37.9 ps of port-register skew
against sign-off's 47.05 ps and 55.8 ps of clock-pin slew at TT against
60 ps; these two figures are from a run of sign-off's slack and clocks checks
alone on the same database, from a second clone of ``3d7d0df`` with its own
output folder, started beside the recorded one so that they were known
earlier; both checks passed in both runs. IR drop is 1.08% on VDD and 0.91%
on VSS, power 177.5 mW, cell area 13,328 um2, wire length 1,114,900 um. The
SLVT cells of the swap are 282 of the block's instances (0.3%, own check).

The lvs and drc checks passed on the GDS that the stream wrote with the SLVT
LEF; in v30 the GDS without it had failed both.

3. Own checks
=============

The four-state reset check passes on the final netlist, the first final
netlist to pass since r20. The port-register skew fails against the plan's
30 ps:

::

    seg    core_clk  slow         663      346.3      381.6       35.4  beat_data[110]$_DFF_P_
    pw     core_clk  slow        1296      347.3      415.7       68.4  u_staging_buffer.held_count[0]$_SDFF_PN0_
    hw     core_clk  slow         351      359.6      405.3       45.8  hw_byte_enable[19]$_SDFF_PN1_
    ahb    ahb_clk   slow          75      125.3      131.9        6.6  bridge_write_data[1]$_DFFE_PP_

It stands in ``signoff/pending`` with its three earlier attempts. The context
update loop keeps +11.4 ps of the 100 ps that the plan keeps for the storage
revision, also listed there.

4. Storage revision
===================

The storage revision was synthesized with the reset gates (106,036 cells,
14,943.2 um2) and placed in the base's floorplan at 1 thread beside the
base's later stages: -636.5 ps at SS at placement, 64.56% starting
utilization against 48%, so ``make signoff`` did not take it into the tree
and routing. Its sign-off gave SIGNOFF FAIL with 6 checks passed (lock,
design, size, bench with 16 cycles and 539.1 Gb/s, coverage, mutants),
placement and slack open under their pending rows, and every check that
needs a routed database failing on the missing files. The comparison of the
two placed databases passed; its comparison with the base's final database
failed on the missing revision database.
