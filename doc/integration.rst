.. ============================================================================
.. integration.rst : notes for placing witten_rpa in the chip
.. ============================================================================

============================
Witten-RPA integration notes
============================

1. Block
========

``witten_rpa`` is a hard macro with one instance per 400G port, so the NIC
holds two. Both revisions (base and storage) share the outline, the pin
placement, the macro placement and the M7 reservation, so either can be
dropped into the same slot of the chip floorplan.

2. Connections
==============

The interfaces and their sides of the outline are listed below. Pins on the
west and east edges are ordered by byte lane on M4 and M6.

==========================  ===========  ==========  ==================================
Interface                   Prefix       Side        Budget at the pins
==========================  ===========  ==========  ==================================
Segment input               seg\_        west        375 ps in and out (parser abuts)
Payload write stream        pw\_         east        470 ps in and out
Header write stream         hw\_         east        470 ps in and out
AHB-Lite slave, interrupt   ahb\_, irq   south       1.25 ns in and out on ahb_clk
Scan                        scan\_       north       3 ns in and out, shift mode only
core_clk, core_rst_n        none         north
ahb_clk, ahb_rst_n          none         south
==========================  ===========  ==========  ==================================

The budgets count from the mean clock arrival at the block's port registers,
which the plan balances within 30 ps. In the recorded run r32 they spread
by 28.2 ps (seg), 43.4 ps (pw) and 30.0 ps (hw) at SS on the final
extraction, so the timing views, not the budgets alone, must be used at the
top. Every data port is registered inside the
block except ``seg_ready``, ``pw_valid``, ``hw_valid`` (each gated by the core
reset), and the AHB outputs (gated by ``ahb_rst_n``).

The slack of each interface on the final database of the recorded run r32
is listed below, at SS in functional mode with extracted parasitics (the
flow's final report with the extraction read back). The base is signed off
by that run (SIGNOFF PASS).

============================  ==========  ==========
Interface                     In (ps)     Out (ps)
============================  ==========  ==========
Segment input                 +38.0       +55.7
Payload write stream          +22.1       +25.1
Header write stream           +135.0      +98.1
AHB-Lite slave, interrupt     +825.1      +1,128.9
============================  ==========  ==========

Sign-off of the same database met setup at every corner and hold at every
corner. Its worst setup path is a payload write output, +5.0 ps at SS to
``pw_data[507]``, closer than the flow's report of that interface, and its
worst hold path a segment input, +1.5 ps at FF from ``seg_data[492]``.

A segment's first payload write leaves 14 core cycles after its first input
beat in the base and 14 to 18 in the storage revision, and segments of
1,500 bytes or more sustain 539 Gb/s in the base and 537 to 539 Gb/s in the
storage revision, as the testbench measures them without backpressure on the
write streams. The storage revision has two known exceptions to 18 cycles,
both rare in traffic. A beat up to the first write's last input beat that
holds three PDU header starts can take up to 20 cycles (section 11.9 of
the block specification allows it), and a segment of any flow taken right
behind one whose last beat holds two PDU header starts waited 19 to 21
cycles in runs outside the testbench.

3. Clocks and resets
====================

``core_clk`` runs at 1.0625 GHz and ``ahb_clk`` at 400 MHz, asynchronous to
each other. Both resets are active low, asserted asynchronously and released
inside the block through two-flop synchronizers. Each reset must be held for
at least 16 ``core_clk`` and 8 ``ahb_clk`` cycles. ``ahb_rst_n`` is the
fabric's HRESETn. In functional mode ``scan_en`` and ``scan_mode`` must be
tied low.

4. Routing over the block
=========================

The top level owns one third of the M7 tracks over the block for the host
interface's write bus. M7 is vertical, with tracks at x = 0.016 + 0.064 i um
from the die's west edge. The reservation is six full-height groups of 195
tracks, each centred on the track nearest an odd twelfth of the die width. A
group's edges lie half a pitch outside its outer tracks, so the chip can use
every track of a group and block metal on the next track still keeps the
0.032 um spacing. The groups are listed below in die coordinates.

=======  ============  ============  ============
Group    Tracks        West edge um  East edge um
=======  ============  ============  ============
1        194 to 388    12.400        24.880
2        776 to 970    49.648        62.128
3        1358 to 1552  86.896        99.376
4        1940 to 2134  124.144       136.624
5        2523 to 2717  161.456       173.936
6        3105 to 3299  198.704       211.184
=======  ============  ============  ============

The block draws no M7 metal inside a group, signal or power, and its LEF
obstructs M7 everywhere else, in the seven gaps beside and between the groups
from die edge to die edge. M8 and M9 over the block carry the block's supply
straps. The M9 straps are the supply pins.

5. Power
========

The M9 straps of ``VDD`` and ``VSS`` are the block's supply pins, 2 um wide,
one per net every 10 um. The block's drop was planned and is judged with the
chip's bumps on a 40 um pitch per rail, VDD and VSS offset by half a pitch in
both directions, each a 16 um square pad over the M9 straps of its net. The
bump array is assumed symmetric on the block's core: a VDD bump over the core
centre (111.78 um, 111.78 um in die coordinates), and VSS bumps 20 um off it
on both axes. The M9 straps are placed so that every pad of that array covers
two straps of its net, so a chip that shifts the array must check the block's
drop again.

The load is the workload's power at the typical corner and 0.7 V, with 3 mW
per ``fakeram_256x64`` and 6 mW per ``fakeram7_64x256`` added to each SRAM's
own Liberty power, as the sign-off counts them (176.8 mW in run r32). Under
that load and feed the sign-off's static drop on r32's final database is
1.10% on VDD (7.72 mV) and 0.92% on VSS (6.42 mV). The SRAMs' Liberty is typical only,
so their timing and power figures, and the drop, are estimates. The block's
own limit is 3% per rail, and the drop across the chip's grid to the bumps
comes on top of it.

6. Hand-off views
=================

The views of the block are written from the final routed database and its
extracted parasitics by ``make views``. One session writes the abstract, the
netlist, the constraints, the pin order and the slow timing model, and a
second session writes the fast timing model. The files are listed below.

=======================  ========================================================
File                     Contents
=======================  ========================================================
``witten_rpa.lef``       abstract with outline, pins and obstructions by layer
``witten_rpa_slow.lib``  timing model at SS, 0.63 V, 100 C
``witten_rpa_fast.lib``  timing model at FF, 0.77 V, 0 C
``witten_rpa.v``         netlist without supply pins and without tap, fill and
                         decap cells
``witten_rpa.sdc``       functional constraints as resolved on the final database
``witten_rpa.pins.csv``  pin, direction, side, layer and pin centre in um
``witten_rpa.gds``       layout
``witten_rpa.spef``      extracted parasitics; one set of RC rules serves both
                         corners, so the same file is used at SS and FF
=======================  ========================================================

6.1 Abstract and the M7 groups
------------------------------

The abstract is written from the final database, and its M7 obstructions are
then replaced. The groups are taken from the six M7 routing blockages that the
floorplan places. The writer stops with an error if the database holds any
other number of M7 obstructions, if a group does not span the die height, or
if groups touch each other or a die edge. M7 is then obstructed by seven
full-height rectangles, one in each gap of section 4, so the groups carry no
obstruction. The M1 to M6 obstructions are kept as the abstract
writer merged them. M8 is obstructed along the block's straps, and the M9
straps are the ``VDD`` and ``VSS`` pins. Signal pins are on M4, M5 and M6
only.

The project's LEF check runs at the end of ``make views``. It derives the
groups from the width in the LEF's ``SIZE`` as the floorplan does (section 4)
unless the group edges are given on its command line (``--groups`` followed
by the west and east edge of every group). It fails on any statement it does
not parse and checks the following:

- no M7 obstruction and no M7 pin shape overlaps a group,
- M7 is obstructed everywhere in the gaps,
- every signal pin is on the side of its interface (section 2),
- the ``seg_``, ``pw_`` and ``hw_`` data pins and their byte valid or byte
  enable pins are in byte-lane order, with lane 0 at the same end of the west
  and east edges,
- no signal pin is on M8 or M9, and the supply pins are on M9.

6.2 Timing models
-----------------

The models are written by OpenSTA's ``write_timing_model`` in functional mode,
with ``scan_en`` and ``scan_mode`` low. Each corner is written in a session
that loads the libraries of that corner only, because the writer takes the
latest arrival over every loaded corner. The writer sets the port delays, the
port loads and the derates aside, but it keeps the driving cells of the
constraints, which would put the clock port's driving cell into every arc
that starts at a clock. The drive of every input is therefore cleared before
the model is written. ``VDD`` and ``VSS`` are declared as supply pins.

The model holds the following arcs.

============================  ================================================
Pins                          Arcs
============================  ================================================
Inputs                        setup and hold to the clock of the capturing
                              registers, one value per edge
Outputs                       clock-to-output against output load
``core_clk``, ``ahb_clk``     minimum and maximum clock tree path (insertion
                              delay)
``ahb_rst_n``                 combinational to ``ahb_hreadyout``,
                              ``ahb_hresp`` and ``irq``, and setup to
                              ``ahb_clk``
``core_rst_n``                combinational to ``seg_ready``, ``pw_valid``
                              and ``hw_valid`` (through the clear of the
                              reset synchronizer), and setup to ``core_clk``
============================  ================================================

The writer follows clear arcs only when ``sta_preset_clear_arcs_enabled`` is
set, and the view flow sets it. It stops with an error if the model lacks an
arc from ``core_rst_n`` or ``ahb_rst_n`` to any output that the pin gates.

No arc is written for ``scan_en`` and ``scan_mode``, for ``ahb_htrans[0]``,
which no register samples, or for ``hw_address[4:0]``. Their header line
flops have a constant data input and no reset, so synthesis replaced them by
the constant, and in the delivered netlist a tie-low cell drives each of the
five pins. ``hw_byte_enable[0]`` comes from a flop of the header output
register and ``pw_byte_enable[0]`` from the staging buffer's output
multiplexer, each through an output buffer, and both have clock-to-output
arcs from ``core_clk`` like the other bits.

The effect of clearing the drives and of loading one corner is shown below
for the clock tree database of run r05, with parasitics estimated from
placement because that database is not routed. Values are in ps, at the rising
edge of ``core_clk`` and 11.52 fF of output load.

===================================  ============  ==========  ==============  ==========
Arc                                  Slow, drives  Slow        Fast, both      Fast
                                     kept                      corners loaded
===================================  ============  ==========  ==============  ==========
``pw_data[0]`` clock-to-output rise  551.8         504.8       468.7           293.1
``core_clk`` maximum tree path rise  511.3         464.3       278.3           278.3
===================================  ============  ==========  ==============  ==========

The models have the following known limits.

- The arcs are computed at zero transition at the input ports and do not
  change with the transition of the chip's clock or data at the pins.
- Clock-to-output arcs hold the latest path only. A hold check at the chip
  level on a block output therefore uses the late arrival and is optimistic.
- No derate and no clock uncertainty is contained in the arcs. The chip's
  constraints must apply their own.
- Setup and hold values are single numbers per clock edge and do not depend on
  the input transition.
- The clock-to-output arcs count from the clock pin and include the block's
  clock tree. The chip's timing must therefore propagate its clocks into the
  block. With an ideal clock, OpenSTA takes the block's clock tree path off the
  arc, so ``pw_data[0]`` read 40.5 ps instead of 504.8 ps at the slow corner in
  a test of the r05 model.

6.3 Constraints, netlist and pin order
--------------------------------------

The constraints are written before the drives are cleared, so they keep the
block's driving cells and loads. The port budgets refer to the register clock
pin nearest the mean clock arrival, as chosen on the final database. The pin
order file lists the signal pins by side (west, north, east, south) and then
by position along the edge, which is y on the west and east edges and x on the
north and south edges.
