.. ============================================================================
.. r09_routing_and_closure.rst : band cover, gate copies, ECO and sign-off
.. ============================================================================

=====================================================
Run r09: band cover, clock gate copies and the ECO
=====================================================

1. What was run
===============

Run r09 answers the misses of run r08. It changed the RTL once more (port
inputs off the clock gate enables), the synthesis script (register
encodings kept), the outline, the band's M6 straps, the clock gates and the
scan chain ends, and added an ECO stage between detailed routing and fill.
The last RTL change is commit ``98f5b83``, which is the RTL freeze. Each
decision below was taken on a short experiment on a copy of a database or on
a stage of the run itself. The run was made with ``make signoff RECORD=1
THREADS=12`` in a clean checkout. Synthesis ran at commit ``6ee5463``,
floorplan and placement at ``1717e9f`` (whose synthesis inputs are the
same), and the clock tree stage and all later ones at ``6dc8b3c``.

2. Changes and the evidence for each
====================================

2.1 Port inputs off the clock gate enables
------------------------------------------

In r08 the worst paths after the tree were ``pw_ready`` to the output
register's gate (-123.7 ps) and ``seg_valid`` to the descriptor gate
(-28.3 ps), because a gate's clock pin runs a whole branch ahead of its
registers. The output register and the descriptor now load through a select
inside a branch gated by a registered term, and the input register loads in
every ready cycle. The bench kept 539 Gb/s and 14 cycles, and coverage and
mutants passed (``--only lock,design,bench,coverage,mutants``).

The first placement on this RTL (r09a) showed the select tree instead::

    470.0  input external delay
    116.3  pw_ready (in)                 25.0 fF, 203.8 ps slew under BUFx2
     91.5  _109346_/Y (OA211x2)          23.3 fF to the flop's side
     95.8  place8857/Y (BUFx6f)
    -98.3  slack at pw_data[6]/D

ABC puts the late select early in the cone, since it is given no input
arrival. Buffers at the input pins (``buffer_ports -inputs``) took the
placed slack to -67.7 ps and the group's TNS from -34.7 ns to -7.05 ns
(r09b). The rest of this path is open.

2.2 Register encodings kept in synthesis
----------------------------------------

The r08 ``rtl`` check paired unlike bits. FSM recoding to one-hot kept the
binary register's name (``u_ahb_bridge.state_q`` and
``u_payload_aligner.phase_q``), and ``opt -fast -purge`` tied off four
flops whose input and reset value are both 1. On the synthesized netlist
alone the check failed 3 of 6 items as in r08, passed 5 of 6 with
``-nofsm``, and passed 6 of 6 with ``-nofsm`` and ``opt -keepdc`` followed
by one merge pass. The area changed by -0.5 um2. The byte-enable bit 0
outputs are flops again, so their constant-output entry was removed.

2.3 Outline
-----------

The frozen RTL synthesizes to 71,310 cells, 17,453 flops and 10,038 um2. With
1,272 um2 for the scan swap, 44% of the core less 22,249 um2 of macros and
halos needs 47,954 um2, so the core is 219.24 um square (812 rows) and the
die 223.56 um square (49,979 um2).

2.4 Staging registers fenced east
---------------------------------

A fence for the 2,433 staging output registers east of the band was tried
on r08's floorplan. At the same placement overflow (0.193) the wirelength
was 1.04e9 against 0.79e9 without it, so the run was stopped and the fence
dropped.

2.5 M6 in the band
------------------

Global routing of placed designs (five congestion iterations, no tree)
showed where the r08 overflow came from. With a quarter of M6 per rail in
the band, half of M6 there is power, and the west staging macros take M2
and M4 over the same strip. One extra strap per rail instead of two
(15.4% of the width) cut the overflow tenfold on the same netlist:

=============  ===========  =============  =============
Overflow       r08 placed   quarter (r09b)  15.4% (r09b)
=============  ===========  =============  =============
M2             1,823        1,471          89
M4             5,827        4,373          281
M6             3,075        2,176          434
Total          10,823       8,115          812
=============  ===========  =============  =============

The design review's third pass (T1) found the left M7 set ending 12.1 um and
17.5 um short of the band, so it now has a seventh pair that ends 1.3 um from
it. Its estimate of the sideways drop at 15.4% is 1.5% to 2.3%, over the 1%
share, against the plan's 0.96%. The sign-off ``ir`` check is the measure.

2.6 Clock gates copied per 32 registers, dropped
-------------------------------------------------

In r08 every gate drove its registers through a subtree of its own, and
three balancing passes aligned the 61 branches with the free registers only
on average. A script copied each gate until every copy drove at most 32
registers of one area. On r08's placement (ICGx1 copies) the register clock
arrivals at the tree stage narrowed:

==================  ===========  =======================
Arrival (ps, SS)    r08          copies, r08 placement
==================  ===========  =======================
10th percentile     457.8        483.5
median              483.9        498.4
90th percentile     540.4        528.4
latest              590.7        573.3
==================  ===========  =======================

On the r09 placement with ICGx4 copies (599 copies of 61 gates, 427 delay
buffers in the balancing passes) the clock stage after bounded repair read
WNS -218.7 ps and TNS -363.7 ns, against -123.7 ps and -3.66 ns in r08.
Hold repair needed 5,433 buffers against 10,241. The worst paths were the
rotator's first register stage, clocked 135 ps ahead of the payload queue's
read pointer that launches it::

    539.0  clock network delay   u_payload_queue.read_pointer_q[0]/CLK
    404.1  clock network delay   u_payload_aligner.u_byte_rotator.middle_q[196]/CLK
   -132.7  slack

and the wait entries' gate enables (-191.9 ps). The copies were dropped, and
the tree stage was run again with the balanced branches of r08.

2.7 Chain ends and the ECO stage
--------------------------------

Each chain leaves through an AND with ``scan_mode``, so ``scan_out`` is low
in functional mode and the bench runs on the final netlist. The scan shift
check passed through all 16 chains on the r09b placement.

The ECO stage (``make eco``) reads the routed database, extracts it and
reads the parasitics at each corner, repairs slew, setup and then hold, legalizes only
new and resized cells, removes the wires of every net on a new, moved or
resized cell, and routes again. On r08's routed database its extraction
gave WNS -499.0 ps and hold -254.4 ps, the sign-off figures, and setup
repair reached -344.3 ps. Hold repair there stopped with RSZ-0060 after
18,882 buffers, so that error is now caught and the stage goes on. Its full
run, with its own routing, was not made, because the routing pass of r09
already took most of the session (section 3). The final stage therefore
reads the routed database directly.

The ASAP7 technology LEF defines no antenna rules and the kit has no diode
cell, so no antenna repair step runs. The sign-off ``antenna`` check reads
"the kit has no antenna rules" and is not applicable.

3. Full run
===========

4. Sign-off
===========

5. Next
=======
