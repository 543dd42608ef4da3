.. ============================================================================
.. s27_storage_size_study.rst : storage revision area by structure
.. ============================================================================

=============================================================
Run s27: storage revision area by structure
=============================================================

1. Cause
========

The storage revision synthesizes to 105,553 cells and 14,892.5 um2 against
the base's 72,930 cells and 10,163.7 um2 with the same mapping (run
s22-synth), so it starts at 64.2% utilization in the base's outline where the
specification allows 48%. The free core area is 23,197 um2 by the
specification's definition, so 48% is 11,135 um2 and the additions would have
to shrink from about 4,730 um2 to about 970 um2. This run measured where the
additions go and how far smaller structures can take them.

2. Method
=========

Each unit of both revisions was synthesized flat on its own with the mapping
of ``flow/unit_sizes.tcl`` (ASAP7 SS LVT, 941 ps, the project's dont-use
list), one process at a time, at commit ``02396b9``. A saving marked measured
is the difference between two complete syntheses of the unit, with and
without the structure. The variants were written in a working folder and are
not committed, so only the per-unit figures of the two revisions can be
rebuilt (``make unit-sizes``). The per-unit sums give 10,167.4 um2 (base) and
14,825.6 um2 (revision), within 67 um2 of the flat netlists. Logic with wide
selects varies by up to about 60 um2 between syntheses of nearly equal RTL,
and flop figures are exact.

3. Growth by unit
=================

The table gives each unit's growth over the base.

==================  ==========  ==============  ===========  ================
Unit                Base cells  Revision cells  Flops added  Area added (um2)
==================  ==========  ==============  ===========  ================
pdu_tracker         0           13,046          +1,828       +1,725.5
compaction_stage    0           8,520           +1,735       +1,114.5
header_splitter     19,662      25,181          +2,042       +952.4
cut_table           0           3,845           +1,362       +632.0
flow_context        3,013       4,755           +363         +239.0
register_file       2,255       3,365           +224         +149.0
other units         48,316      46,496          -480         -154.2
Total               73,246      105,208         +7,074       +4,658.2
==================  ==========  ==============  ===========  ================

The largest single structures are the compaction stage's masked shifter
(about 500 um2, 2,568 select bits) and its three 512-bit registers (530 um2),
the cut table's sixteen 64-bit common-byte fields (443.8 um2), the tracker's
input-side parse (407.6 um2), and the header splitter's record line queues
(316.1 um2). The ASAP7 cells in use have no 2:1 multiplexer, so a select bit
costs about 2.2 cells. This is the main reason why the compaction stage takes
8,520 cells against the 3,500 that the plan estimated for its shifter.

4. Smaller structures
=====================

The table lists the savings found, and whether each keeps the function of
section 11 of the specification.

=====================================================  =============  =====================================
Structure                                              Saving (um2)   Function
=====================================================  =============  =====================================
Cut entries' common bytes in the header staging macro  about 410      kept (control estimated)
Compaction output register removed                     193.2          kept, first write one cycle earlier
Payload queue of seven beats                           103.2          kept
First header's bytes left made from the plan           16.3           kept
Completion entries in the header staging macro         about 150      kept (control estimated)
Removal in two passes through the payload rotator      551.1          no bubble rule broken, 528.8 Gb/s
No input-side parse                                    407.6          531.6 Gb/s sustained
Record line queues of one entry a half                 212.6          rate not measured
Two PDU record slots                                   118.8          rate not measured
Cut table of eight entries                             94.9 to 318.2  table full about 30 times a second
Storage counters of 16 bits, header parse in 2 cycles  about 128      interface and latency change
=====================================================  =============  =====================================

5. Results
==========

The table gives the area and starting utilization of each set.

==================================================  ==========  ===========
Set                                                 Area (um2)  Utilization
==================================================  ==========  ===========
Revision as synthesized                             14,892.5    64.2%
Structures that keep the function                   14,019.8    60.4%
Every structure above                               12,511.3    53.9%
Specification                                       11,135.0    48.0%
==================================================  ==========  ===========

No combination reaches 48%. After every item the header walk with its parser
and window still takes about 1,230 um2, the head register and the first
compaction register about 370 um2, and the record path about 510 um2. The
storage revision as specified in section 11 (several PDU headers per segment,
one-pass removal with no bubble, cut headers split across segments) cannot
start at 48% in the base's outline, which the requirement fixes. The miss
stands in ``signoff/pending`` with these figures.

6. Not checked
==============

No bench run was made on any variant, so the rates given for the structures
that change the function are derived from section 11 or not measured. No
variant was placed, so the wire delay of the 512-bit path without the
compaction output register and of the macro read at C2 is unknown. Only
``HEADER_BYTES = 128`` was synthesized.
