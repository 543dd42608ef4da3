.. ============================================================================
.. r28_recorded_signoff.rst : recorded run r28 to the sign-off
.. ============================================================================

=============================================================
Run r28: recorded run with the whole-block ECO route
=============================================================

1. Change
=========

The routes of the changed nets alone, with every other wire held as fixed
metal, never converged (runs eco26a to eco26c, r27, eco27c). They kept 1 to 7
violations beside held wires for 40 to 60 passes, and once the router crashed
writing its result (r27). The ECO route of r23, which routed the whole block
again, had not converged either, but its placement held 23 overlapping cells,
which the repair stage has refused since commit ``18abd5e``. The ECO route
(``flow/eco_route.tcl``) therefore removes every signal wire of the repaired
database and routes the block again from its guides, capped at 20 passes.
``make signoff`` now synthesizes and places the storage revision beside the
base's later stages, once the base floorplan exists.

2. Run
======

Run r28 is ``make signoff RECORD=1 THREADS=12 STORAGE_THREADS=3`` in an
untouched clean clone of commit ``57b4274``, beside the lock. It ran from
22:29 to 03:10 (4 h 41 min) and ended with SIGNOFF FAIL for both revisions.
Every stage to the route gave r23's and r27's figures again. The table
gives the time of each stage of the base at 12 threads.

=====================  ==========  ============================================
Stage                  Time        Result
=====================  ==========  ============================================
Synthesis, floorplan   1 min       73,557 cells, 17,521 flops
Placement              17 min      setup +5.1 ps (placement estimate)
Tree and its repair    11 min      setup -1.6 ps
Global route           23 min      overflow 0, setup -30.9 ps
Detailed route         83 min      0 violations, peak 36.0 GB
ECO repair             5 min       -67.7 ps routed, +21.7 ps repaired, hold
                                   +10.0 ps, 376 hold buffers, legal placement
ECO route              88 min      0 violations after 5 passes, peak 36.5 GB,
                                   setup -12.8 ps, hold -4.7 ps (extracted)
Final, views           11 min      GDS, LEF, Liberty at SS and FF, netlist, SPEF
Sign-off and checks    42 min      SIGNOFF FAIL, 27 checks passed
=====================  ==========  ============================================

The ECO route went through these violation counts and ended at zero.

::

    [INFO DRT-0199]   Number of violations = 33683.
    [INFO DRT-0199]   Number of violations = 5446.
    [INFO DRT-0199]   Number of violations = 4313.
    [INFO DRT-0199]   Number of violations = 170.
    [INFO DRT-0199]   Number of violations = 0.

3. Sign-off of the base
=======================

Only the slack check fails. Routing, DRC, LVS, IR drop (1.09% VDD, 0.79%
VSS), electrical, clocks, equivalence, crossings, gate-level simulation,
bench, coverage and mutants pass.

::

    fail setup/func/SS: -0.012818 ns (at least 0), u_staging_buffer.stored_q$_SDFF_PN0_/QN
         to u_staging_buffer.g_out_slot[1].entry_q[424]$_DFF_P_/D; 14 of 39060 endpoints miss
    fail hold/func/FF: -0.004738 ns (at least 0), u_staging_buffer.current_address_next[62]$_DFFE_PP_/QN
         to u_staging_buffer.spare_q[63]$_DFF_P_/SI; 3 of 39053 endpoints miss
    pass port_skew/func/SS/core_clk: 0.041775 ns (at most 0.04705); 0 of 2321 port registers over
    pass slew/func/TT: 49.898 ps (at most 60)
    SIGNOFF FAIL witten_rpa-base (not signed off): 27 passed; failed: slack

The repair left +21.7 ps of setup and +10.0 ps of hold on the parasitics of
the first route. Routing the whole block again changed the wires of the
repaired paths and took 34.5 ps of setup and 14.7 ps of hold. r20's
whole-block ECO route (eco20b) had taken 13 ps. The setup misses all start at
``stored_q``, the staging buffer's select, whose net reaches the output slots
through nine buffers, and the hold misses are three scan inputs. The clocks
check, open in r20 (56.5 ps of port skew), passes.

The table compares r28 with the last sign-off, r20.

===========================  ===============  ===============
Check                        r20              r28
===========================  ===============  ===============
Setup at SS                  -64.4 ps (186)   -12.8 ps (14)
Hold at FF                   +3.5 ps          -4.7 ps (3)
Port skew (sign-off bound)   56.5 ps, fail    41.8 ps, pass
Clock-pin slew at TT         48.1 ps          49.9 ps
IR drop VDD, VSS             1.109%, 0.839%   1.087%, 0.786%
Checks passed                25               27
===========================  ===============  ===============

4. Own checks
=============

The SLVT share (0.0%), the scan shift through all 16 chains (17,517 flops),
the floorplan check (44.2% starting utilization) and the LEF check pass. Two
fail.

* Port-register skew against the plan's 30 ps: seg 19.4 ps, pw 71.2 ps, hw
  69.3 ps and ahb 6.6 ps at SS. The ECO stage's port-register step expected
  pw 361.4 to 386.9 ps and hw 361.2 to 385.1 ps on the first route's
  parasitics. The whole-block route moved the clock wires again, so the
  output slot gate copies now arrive at up to 422.7 ps.
* Four-state reset check on the final netlist: hw_valid and hw_last are
  unknown in every one of the 400 cycles after reset, and seg_ready from
  cycle 251 (949 failures). r20's netlist passed it, and r28's is the first
  netlist of the balanced logic mapping (r23) to reach the check. The same
  netlist with the 77 port delay buffers taken out, each load wired to the
  buffer's source, fails identically (run xp28), so the buffers' place in
  the clock path is not the cause. hw_valid comes through one AND gate from
  ``header_valid``, which stays unknown after reset. Probes of its
  next-state cone (run xp28) found two header splitter registers,
  ``assembled_q[4]`` and ``predicted_q[4]``, still unknown at the end of
  reset. The synchronous reset of each is folded into next-state logic that
  also reads the register's own output, so an unknown start value never
  clears in a four-state simulation.

  ::

      PROBE 122330 _022868_ = x <- _119830_ OA21x2_ASAP7_75t_L A1=x A2=0 B=x
      PROBE 122330 _008638_ = x <- u_header_splitter.assembled_q[4]$_SDFF_PN0_ ... D=x SE=0

  Sign-off's equivalence check shows that the netlist computes the RTL's
  function, and the RTL clears these registers, so this was judged, by
  reasoning and not by a two-state run of these registers, as a four-state
  pessimism of the mapping rather than a reset fault. It stays a listed miss.
  Keeping the reset term as the last gate ahead of each register in
  synthesis is the fix to try.

5. Storage revision
===================

The revision was synthesized (105,368 cells, 14,855.5 um2) and placed at
3 threads in 51 minutes beside the base, with -704.2 ps of setup at
placement, as in CI run ci24. Its floorplan check fails on 64.2% starting
utilization, so it was not taken into the tree and routing. The placed
databases of the two revisions compare equal. Its sign-off fails for want of
a final database, with lock, design, size, bench (16 runs, latency 16 cycles,
539.1 Gb/s), coverage and mutants passing.

6. Next
=======

The re-route loss is the ECO stage's remaining fault. A second round of the
ECO stage on r28's ECO-routed database was tried in a working folder (run
w28b, 6 and 12 threads). The port-register step, run a second time, stopped
on a missing net (``invalid command name "NULL"``), and with that step
skipped the setup repair stopped at once.

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_115826_/Y'
    and net '_061626_' at grid (96045, 129675): found route to 1 pins, expected 5

A full ``global_route`` on the routed database first, to rebuild the guides,
routed no net (``GRT-0014 Routed nets: 0``), and the repair stopped the same
way. A second round therefore needs the guides of the routed nets rebuilt
another way, or the repair run without the incremental global route. Holding
the clock wires through the ECO route would keep the port-register step's
result.

7. Not checked
==============

The storage revision has no tree, route, views or routed sign-off. The ECO
repair is not repeatable across runs at the same thread count (r27: 374 hold
buffers and 1,154 nets; r28: 376 and 1,157).
