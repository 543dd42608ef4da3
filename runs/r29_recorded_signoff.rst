.. ============================================================================
.. r29_recorded_signoff.rst : recorded run r29, the threshold swap and the reset gates
.. ============================================================================

=============================================================
Run r29: estimated ECO nets, threshold swap and reset gates
=============================================================

1. Cause of the re-route loss
=============================

In r28 the ECO repair left +21.7 ps of setup and +10.0 ps of hold on the
first route's parasitics, and the whole-block route took 34.5 ps and 14.7 ps
of it. The repair read the extraction of the first route and had no
parasitic source for the nets that it changed, so it timed them as wires of
no length.

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

A reading of r28's routed databases before and after the ECO (run a29, SS
and FF, extracted) showed where the loss came from. The register clock pins
moved by -15.2 to +18.8 ps from the 1st to the 99th percentile, and the
largest moves were behind the port-register step's changes. The hold miss at
``u_staging_buffer.spare_q[63]`` came from its clock: its leaf buffer
``clkbuf_leaf_98_core_clk`` took 46.0 ps at FF after the route against
31.5 ps before, because the step had moved gate copies onto the net above
it. The repair had put that clock pin at 408.4 ps at SS, and the route at
429.5 ps. The setup paths from ``stored_q`` kept their clocks (377.6 ps
launch, 1257.5 ps capture before and after) and lost their margin in the
select tree, whose nets the repair had resized and split.

2. Change
=========

``flow/eco.tcl`` now estimates every net as placed before it reads the
extraction, so that each net that the repair changes gets a placement
estimate in place of no wire, and every other net keeps its extraction. The
port-register step left the stage. Its balance did not survive the route in
r28 (pw 71.2 ps against its expected 25.5 ps), and it moved the output slot
gates, which capture the ``stored_q`` paths, so that the repair started at
-87.0 ps instead of -67.7 ps. Setup is repaired with 30 ps to spare, hold
with 10 ps as before.

Three versions were tried on r28's routed database in a working folder (run
e29, 8 threads).

=======================================  ==========  ==========  ===========
Version                                  Setup       Hold        Result
=======================================  ==========  ==========  ===========
Estimate, with the port-register step    -87.0 ps    -13.8 ps    stopped:
                                                                 EST-0104
Step's nets estimated from a SPEF copy   -2.2 ps     (stopped)   pw 329.8 to
without them, margins 30 and 20 ps                               380.9 ps
Estimate, no step, margins 30 and 10 ps  +30.5 ps    +10.0 ps    330 hold
                                                                 buffers
=======================================  ==========  ==========  ===========

The second version showed the step's real effect once its nets had an
estimate: it put the pw registers at 329.8 to 380.9 ps where it expected
361.0 to 386.9 ps, and setup repair stopped at -2.2 ps. Its hold repair at
20 ps found 14,275 endpoints to buffer and was stopped. The third version is
commit ``15c571a``.

::

    [INFO RSZ-0094] Found 1007 endpoints with setup violations.
        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -67.740 | ...
     final |       0 |     108 |        6 |      0 |     8 |    +0.0% |   30.495 | ...
    [INFO RSZ-0032] Inserted 330 hold buffers.

3. Recorded run r29
===================

Run r29 is ``make signoff RECORD=1 THREADS=12 STORAGE_THREADS=3`` in an
untouched clean clone of commit ``15c571a``, beside the lock. Synthesis,
placement, the tree, global routing and the first detailed route gave r28's
figures again (placement +5.1 ps, tree -1.6 ps, global route -30.9 ps with no
overflow, route 33,761 / 5,605 / 4,052 / 133 / 1 / 1 / 0 violations). The ECO
repair gave e29's figures again.

=========================  ==========  ==========  ==========  ==============
Stage (base, 12 threads)   Setup SS    TNS         Hold FF     Time, peak
=========================  ==========  ==========  ==========  ==============
First route, extracted     -67.7 ps    -5,547 ps   -1.3 ps     84 min, 36.1 GB
ECO repair (estimate)      +30.5 ps                +10.0 ps    5 min
ECO route, extracted       -8.3 ps     -27.4 ps    +5.6 ps     85 min, 36.0 GB
=========================  ==========  ==========  ==========  ==============

The flow's figure on the ECO route's extraction equals sign-off's to the
tenth of a picosecond. The route took 38.8 ps of the repaired setup and
4.4 ps of hold: the estimate of the changed nets halved the hold loss of r28
(14.7 ps) and did not change the setup loss (34.5 ps in r28).

The session stopped while the sign-off ran, after its slack check; the make
log ends there. The sign-off and the own checks were run again on the same
build folder from a clone of ``15c571a`` with ``RECORD=1``. Sign-off:

::

    FAIL  slack        41 of 43 items passed, 790 s
            fail pending/hold/*/FF: nothing fails under the pending row witten_rpa-base:slack:hold/*/FF: remove the row
            fail setup/func/SS: -0.0083 ns (at least 0), u_header_splitter.send_slot_q[1]$_SDFFE_PN0P_/QN to hw_data[12]$_DFF_P_/D; 5 of 39060 endpoints miss, by 0.02736 ns in all
    PASS  clocks       16 of 16 items passed, 2933 s
    SIGNOFF FAIL witten_rpa-base (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clocks pass (port-register skew 34.0 ps against 47.05 ps at SS, clock-pin
slew 49.7 ps at TT), and so do drc, lvs, routing, ir (VDD 1.09%, VSS 0.79%),
electrical and power (177.0 mW). Of the own checks, the four-state check on
the final netlist fails as in r28 (949 failures; this netlist predates the
reset gates of section 5), and the SLVT share (0.0%), the scan shift, the
floorplan check (44.2%) and the LEF check pass. The storage revision was
placed as in r28 (-704.2 ps, 64.2% starting utilization) and its sign-off
did not run before the stop.

4. Threshold swap on the routed database (run v30)
==================================================

Five endpoints missed by 8.3 ps after the last route. A further repair with
new or resized cells would need a route again, and each route of the whole
block has taken 35 to 39 ps of the repaired setup. ASAP7 draws the RVT, LVT
and SLVT form of a cell on one footprint with the same pin shapes, the flow
used no SLVT, and the specification allows 28% of instances. The new stage
``flow/eco_vt.tcl`` therefore swaps, on the routed database and its
extraction, every cell of each setup path under 10 ps of slack at SS to the
next faster threshold of the same cell (RVT to LVT, LVT to SLVT), leaves the
clock network's drivers alone, and undoes a swap on any path that then
misses hold at FF. No cell moves and no wire changes.

On r29's ECO database (run v30, commit ``9831812``, 4 threads):

::

    eco_vt: before: setup -8.3 ps, hold 5.6 ps, margin 10.0 ps
    eco_vt: pass 1: 23 paths under the margin, 132 cells swapped, 0 undone for hold; setup 23.6 ps, hold 5.6 ps
    eco_vt: 132 cells changed threshold; cells by threshold: L 74803 R 17454 SL 108

The final stage, the stream, the final report, the views and
``scripts/signoff.sh`` then ran by hand on that database in a working clone.
Two faults showed there, and both were fixed before the next recorded run:

- Sign-off's lvs found 212 cells off their place in the GDS. The stream read
  no SLVT LEF, and KLayout made empty dummy cells of the SLVT masters with
  only a warning (``Macro not found in LEF file: BUFx6f_ASAP7_75t_SL -
  creating dummy macro``). ``flow/stream.py`` now reads the SLVT LEF and
  stops on any DEF master that none of its LEFs names; CI runs it on
  ``tests/cases/stream_unknown_master.def``, where it fails as it must. With
  the GDS streamed again, sign-off's lvs (7 of 7) and drc (3 of 3) pass.
- The stages after the swap read no SLVT Liberty, so paths through SLVT cells
  were cut there: on v30's final database ``report_checks -through
  _066873_/Y`` found no path. Sign-off, which reads every threshold, was not
  affected, but the final report, the timing views and the own port check
  were. ``flow/platform.tcl`` now reads SLVT timing at every corner and bars
  SLVT from repair; only the swap stage chooses SLVT cells. The swap gives
  the same 132 cells and +23.6 ps with it (v30b), and the path through
  ``_066873_`` is timed (+338.9 ps).

The sign-off of v30's final database, with the GDS streamed again, reads
+24.2 ps of setup at SS and +5.6 ps of hold at FF. Its slack check failed
only on the two pending rows under which nothing failed any longer; clocks,
routing, ir, electrical, power, gatesim and equiv pass. The port-register
spread is unchanged by the swap (seg 34.3, pw 56.1, hw 69.7, ahb 6.9 ps at
SS, own check run by hand on r29's and v30's final databases).

The pending rows of the base's setup and hold left ``signoff/pending``,
since sign-off fails a row under which nothing fails.

5. Reset gates and the floorplan check's bound (run x29)
========================================================

The four-state check fails on r28's and r29's final netlists because ABC
folded the synchronous reset of ``u_header_splitter.assembled_q[4]`` and
``predicted_q[4]`` into logic that reads their own output (run xp28).
``flow/reset_last.v`` maps each synchronous reset to a library AND or OR cell
right ahead of its flop, which ABC cannot restructure (commit ``d643a30``).
The synthesized netlist then passes the check (run x29: +102 cells,
+39.8 um2), placement reads -3.5 ps against +5.1 ps, and sign-off's equiv
passes on the placed database.

CI on that commit failed in the floorplan check:

::

    FAIL  starting utilization: 44.4% of 24890 um2 (limit 44.4%, base), 49.0% with repair cells here

The bound is derived in the script as 48% / 1.08 = 44.44%, the storage
revision's 48% less its 8% of added logic, and had been written rounded down
to 44.4%. The placed base is at 44.41%. The bound is now the quotient itself,
printed to two decimals. The base's margin to the storage revision's 48% is
therefore 3.59 points, not the 4 that the plan keeps.

6. Not run or not checked here
==============================

- v30 is a working-folder result, not a recorded run: its final stage ran
  from a flow commit later than r29's, by hand, and its own checks ran
  without ``PLATFORM_DIR`` in the environment, so the port-register check
  did not run there (nor in r29's repeated own checks); it was run again by
  hand on both with the variable set (section 4).
- No recorded run has yet taken the threshold swap or the reset gates
  together; the next one (r30, commit ``3d7d0df``) does.
