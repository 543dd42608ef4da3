.. ============================================================================
.. eco26_incremental_route.rst : ECO route of the changed nets only
.. ============================================================================

==============================================================
Runs eco26a to eco26c: ECO route of the changed nets only
==============================================================

1. Cause
========

The ECO stage of the recorded run r23 repaired the routed database from
-67.7 ps to +21.7 ps with 333 hold buffers and 928 changed nets, then destroyed
every signal wire and routed the whole block again from the guides. That
route took as long as the first one, went 33,615 / 5,480 / 4,081 / 156
violations in its first four passes, and then held 4 to 12 violations (M1
spacing and shorts) through 29 repair passes until it was stopped after
3 h 32 min. An earlier attempt to keep the untouched wires as routed nets
(run eco20) was stopped at a quarter of its first pass, after 25 minutes and
at 38.6 GB. A recorded run with that stage could not end inside a working
session.

The router has no mode for routing a few nets of a routed block: with routed
nets present, its first three passes still visit every region of the block.
The stage was therefore rewritten (``flow/eco_route.py``). Every net that keeps
its wire is made a special net for the route, with its wire drawn again as
special shapes with flush ends (segments and vias from the wire's path, and
the router's patches from the wire's own entries, which the path iterator
leaves out). The wire itself is detached meanwhile, because the router deletes
the wire of every net when it writes its result, and attached again
afterwards. The held nets' guides are set aside, because the router stops on
the guides of a special net (DRT-0218, seen on the first try, where the
stage's own check then failed on 930 nets left without a wire).

All three runs started from r23's routed database (commit ``d242315``) at
8 threads, in working folders outside any clean clone.

2. Runs
=======

The table gives each variant's first passes. Run eco26c also carries the
port-register step of section 3, so its repair changed more nets.

=======================  ==================  ==================  ==================
Figure                   eco26a              eco26b              eco26c
=======================  ==================  ==================  ==================
Nets routed              930                 7,376               2,426
Wires released           none                6,446 (all pins of  1,270 (pins of the
                                             the routed nets)    594 changed cells)
Pin access               10 min              10 min              10 min
Pass 0                   1,929, 18 min       18,413, 26 min      7,847, 18 min
Pass 1                   287                 stopped             1,326
Pass 2                   177                                     784
Later passes             67, 58, 58          stopped             66, 30, 26, 26, 10,
                                                                 10, then 7 or 8 for
                                                                 eight passes
Time to the last pass    58 min (stopped)    35 min (stopped)    82 min
Peak memory              27.6 GB             30.8 GB             32.3 GB
=======================  ==================  ==================  ==================

With every wire held (eco26a), the remaining 58 violations stayed for three
passes, 35 of them M2 shorts and 9 M2 end-of-line keep-outs. Their places
were not read, because the run was stopped before it wrote its report; held M2
wires over the access of new cells' pins are the likely cause, since nothing
else near those pins was held. Freeing
every held wire over the pins of the routed nets (eco26b) gave the router too
much to do again, at 25 minutes a pass. Run eco26c frees only the M1 and M2
wires over the pins of the cells that the repair created, moved or resized
(the repair lists them in ``6_eco_repair.cells``), and routes at most 20
passes in that run. Its last report lists 8 violations, 7 of them on M1
(4 shorts and 3 spacings between two nets' pins, for example ``_029410_``
against ``net13761`` at (169.79, 48.47) um), and one M2 short beside a clock
gate copy of the payload queue. No wire is drawn on M1, so these lie between
pin shapes or via enclosures of abutting cells, the same class that r23's
whole-block route kept for 29 passes. Routing cannot remove them while the
cells stay where the ECO's legalization put them.

Run eco26c then tried a second pass that freed the 2,747 held wires named in
those violations or lying within 1 um of them. The router stopped on their
guides (DRT-0218, 55 nets), which had been set aside and created again, and the
stage's own check failed on the nets left without a wire. That second pass is
not in the committed stage, which runs the first pass until no violation is
left, as the route stage does.

3. Port-register skew on the routed parasitics
==============================================

The tree stage balances the port registers on placement estimates. On r23's
routed and extracted database the port registers arrived at SS as follows
(late clock arrival at the clock pin, read with the project's probe before
the repair).

=========  =========  ===============  ===============
Interface  Registers  Routed (r23)     Expected after
=========  =========  ===============  ===============
seg        663        349.3 to 380.8   362.8 to 383.5
pw         1,296      356.3 to 412.4   361.3 to 386.9
hw         351        342.5 to 411.5   361.8 to 386.7
=========  =========  ===============  ===============

The late pw registers sit behind the output slot gates (``g_out_slot[0]``),
whose gate copies hang on leaf nets at 356 ps and add 55 ps with ten
registers each. The early hw registers sit behind a gate copy with two
registers, which adds only 29 ps. The ECO stage now groups the port
registers by the clock gate that drives them, or by the leaf net of the
ungated ones, and moves each group towards the mean of all of them
(374.2 ps): an early group gets BUFx2 delay buffers ahead of it, about 25 ps
each, and a late one moves to the net that feeds its driving buffer, with
delay buffers again where the saving is larger than its lag. On r23 this
made 78 delay buffers and moved 40 groups. The expected figures are
estimates from the routed arrivals and the nominal step, and the own check
measures the result on the final extraction. The setup repair that follows
met its 25 ps margin at +21.7 ps, as without the step, with 374 hold
buffers instead of 333.

The own check (``scripts/port_skew.tcl``) now reads the final extraction when
it is given one, rather than estimating the routed database from placement.

4. Results
==========

The own port-register check on r23's routed database, read with its
extraction (``SKEW_SPEF``), gives the starting point of the new step. The
check fails, as it should, and it also failed when the extraction it was
given did not exist.

=========  ================  ================
Interface  Spread at SS      Spread at FF
=========  ================  ================
seg        31.4 ps           24.2 ps
pw         56.0 ps           39.0 ps
hw         69.0 ps           44.5 ps
ahb        6.6 ps            4.5 ps
=========  ================  ================

The committed ECO stage is ``flow/eco.tcl`` with the port-register step and
``flow/eco_route.py`` with the pin release and no iteration limit. Its route
on r23's database reached 7 or 8 violations in 82 minutes (eco26c) and did not
reach zero.

5. Not checked
==============

No run has routed the committed ECO stage to zero violations, so no final
database, extraction, views or sign-off exist for it, and the port-register
figures after the step are estimates. The M1 violations between abutting
pins point at the ECO's legalization of new cells beside locked ones; giving
the new cells placement padding of one site before that legalization is the
next change, and it has not been run. The routed setup and hold after the new
route were not extracted, because no run wrote the routed database.
