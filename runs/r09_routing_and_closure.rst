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
THREADS=12`` in a clean checkout, pulled as decisions were taken. Synthesis
ran at commit ``6ee5463``, and floorplan, placement, the clock tree stage
and global routing at ``1717e9f``, with the clock gates copied per 32
registers. Routing, the final stage and sign-off ran at ``e7312d3``. A rerun
of the tree stage without the copies (commit ``6dc8b3c``) was made in the
same folder, but the global routing process of the earlier tree had not
been stopped, and its database, written last, is the one that was routed.
The routed and signed-off design is therefore the one with the copies, and
the flow keeps them.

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

=============  ===========  ==============  =============
Overflow       r08 placed   quarter (r09b)  15.4% (r09b)
=============  ===========  ==============  =============
M2             1,823        1,471           89
M4             5,827        4,373           281
M6             3,075        2,176           434
Total          10,823       8,115           812
=============  ===========  ==============  =============

The design review's third pass (T1) found the left M7 set ending 12.1 um and
17.5 um short of the band, so it now has a seventh pair that ends 1.3 um from
it. Its estimate of the sideways drop at 15.4% is 1.5% to 2.3%, over the 1%
share, against the plan's 0.96%. The sign-off ``ir`` check is the measure.

2.6 Clock gates copied per 32 registers
---------------------------------------

In r08 every gate drove its registers through a subtree of its own, and
three balancing passes aligned the 61 branches with the free registers only
on average. A script now copies each gate until every copy drives at most 32
registers of one area, and the gate and its copies are ICGx4 (T3). On r08's
placement (ICGx1 copies) the register clock arrivals at the tree stage
narrowed:

==================  ===========  =======================
Arrival (ps, SS)    r08          copies, r08 placement
==================  ===========  =======================
10th percentile     457.8        483.5
median              483.9        498.4
90th percentile     540.4        528.4
latest              590.7        573.3
==================  ===========  =======================

On the r09 placement (599 copies of 61 gates, 427 delay buffers in the
balancing passes) the clock stage after bounded repair read WNS -218.7 ps
and TNS -363.7 ns, and hold repair needed 5,433 buffers. The worst paths
were the rotator's first register stage, clocked 135 ps ahead of the
payload queue's read pointer that launches it::

    539.0  clock network delay   u_payload_queue.read_pointer_q[0]/CLK
    404.1  clock network delay   u_payload_aligner.u_byte_rotator.middle_q[196]/CLK
   -132.7  slack

and the wait entries' gate enables (-191.9 ps). A rerun without the copies
gave WNS -120.0 ps and TNS -91.9 ns at the same stage, but hold -95.2 ps
after 12,067 buffers, and it was never routed (section 1). After routing
and extraction the design with the copies reads setup -370.5 ps and hold
-44.8 ps at sign-off, against -499 ps and -226 ps in r08, so the copies
stay until a routed comparison says otherwise.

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

The stages' own summaries (slow corner, func mode) read as follows.

===================  ==========  ==========  ==========  ====================
Stage                WNS (ps)    TNS (ns)    hold (ps)   other
===================  ==========  ==========  ==========  ====================
placement            -47.1       -1.98       1.9         utilization 43.7%
clock tree, repair   -218.7      -363.7      4.0         5,433 hold buffers
global route         -401.6      -423.6      -226.1      overflow 860
===================  ==========  ==========  ==========  ====================

The placed margins for the storage revision are 218.9 ps (context loop),
200.8 ps (prediction) and 227.8 ps (byte enables). ``pw_ready`` still
misses its load selects by 47.1 ps at placement.

The tree stage's repair was bounded to 30% of the failing endpoints, and
the remaining misses come from gated branches that still arrive unevenly,
which is the main open item. The global routing log was written by two
processes (section 1); its congestion table and summary are those of the
routed database's own stage as far as the interleaved log shows.

Global routing overflowed by 860 (M2 155, M4 418, M6 262), against 15,098
in r08, so the band's funnel is gone. Detailed routing took 22 minutes for
its first iteration (44,993 violations) and the pass was bounded to two.

The second iteration left 9,514 violations (r08: 26,106 after four)::

    [INFO DRT-0199]   Number of violations = 9514.
    Short                0    413     21    410      7    382      5     65     10    180      1      2
    eolKeepOut           0   1602      0    662      0   1084      0    231      0    126      0      0

4. Sign-off
===========

``make signoff RECORD=1`` ran the sign-off command on the final database and
wrote runs/signoff.csv. The verdict was SIGNOFF FAIL with 17 checks passed.
gatesim, rtl, power and record failed only because their r08 rows in
signoff/pending had nothing left under them. The bench now passes on the
final netlist, the rtl check matches every register, and power and IR ran
for the first time. The lock check was not applicable in the clean
checkout, which has no lock folder beside it.

=============  ===============================  ===============================
Check          r08 sign-off                     r09 sign-off
=============  ===============================  ===============================
slack          setup -499 ps SS, hold -226 ps   setup -370.5 ps SS (3,797
               FF                               endpoints), hold -44.8 ps FF
                                                (434 endpoints)
gatesim        fails (scan_out)                 pass
rtl            10,466 registers unmatched       pass
power          not run                          177.6 mW
ir             not run                          15.1% VSS, 7.3% VDD
lvs            202 shorts                       552 shorts
drc            15 of 18 rules fail              13 of 16 rules fail
electrical     1,017 slew pins at SS            222 slew pins at SS, 20 output
                                                ports without a buffer
clocks         port skew 97.3 ps, clock slew    port skew 133.7 ps (5
               638.9 ps on 63 pins              registers), clock slew 283.7 ps
                                                on 272 pins
=============  ===============================  ===============================

The IR drop is the new large miss. Its worst points lie on the band's centre
line (x = 106 um) at the south and north edges, in the pin channels of the
bank pairs under the band, where current reaches the rails only sideways.
The figure is five times the plan's estimate, so the feed, the band and the
rails' shares are to be measured apart before the grid is changed again.

Of the project's own checks, the four-state check of the final netlist, the
SLVT share (0.0%) and the LEF check passed. The port-register skew check
failed (pw 150.7 ps against 30 ps). The scan shift step failed because the
tree stage wrote its chain list with other columns than the stitch's, which
the script reads; with r09's list rewritten in the stitch's columns the
shift passed through all 16 chains, and the tree stage now writes those
columns. The floorplan check failed on the final database (starting
utilization 44.5% after repair upsized cells, and a chain walk that takes a
logic branch where hold buffers share a register's output); on the placed
database it passed.

5. Next
=======

* The gated branches are the main setup and hold problem. Balancing moves
  each gate to an ancestor net or delays it, but the registers' arrivals
  still spread by about 80 ps (10th to 90th percentile) and up to 220 ps.
  Copies per 32 registers narrowed the spread on average but left single
  pairs 135 ps apart. The next attempt is per-leaf delay by
  ``insert_buffer -load_pins`` against each gated leaf's measured arrival,
  before timing repair.
* ``pw_ready`` reaches 641 load selects. The plan has it load only the output
  skid register, so the output stage gets a true skid entry and the selects
  are driven from a register.
* Detailed routing needs a session of its own: iterations take 22 to 45
  minutes at 12 threads, and eight or more are needed. The ECO stage then
  joins the sign-off path between routing and fill.
