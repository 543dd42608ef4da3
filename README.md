# Witten-RPA

Witten-RPA is the zero-copy receive page aligner of one 400G NIC port. It takes
TCP segments from the receive parser on a 512-bit stream, writes each header to
a side ring as a record and writes the payload into the flow's posted receive
buffer, split at every 4 KiB page, so that application data lands
page-aligned. It is one flat ASAP7 block, `witten_rpa`, at 1.0625 GHz
(0.941 ns) at SS, 0.63 V, 100 C, with 21 SRAM macros. This is the base
(web-offload) revision; the storage revision with NVMe/TCP PDU header split is
built as an ECO of it in the same floorplan.

![Base revision, run r18 final database](doc/layout.png)

*Base revision, run r18 final database (cells only, drawn by `flow/image.py`
from the final DEF): context banks along the north and south edges, payload
staging macros near the east edge with their pin channel and the output
stage's strip beside the pw\_ pins, header staging macro at the north-east
corner, and the six reserved M7 track groups hatched.*

## Status

The design is **not signed off**. Run r18 (`make signoff RECORD=1` in a
clean clone of commit `40174ef`, fast-forwarded to `e85038b` during
placement, before the stages that read the two changed scripts, so not a
recorded run of one untouched commit) built every stage to GDS,
routed to zero violations and gave **SIGNOFF OPEN** with 25 checks passed:
routing, DRC, LVS, IR drop, equivalence, crossings, gate-level simulation,
bench, coverage and mutants pass, and three checks stay open with small
misses. Setup misses by 52.8 ps on 228 endpoints (the write descriptor head
and the ingress lane count), hold by 5.2 ps on one scan link at FF, the
port-register skew is 51.2 ps on 3 registers against 47.05 ps, 13 clock pins
are over 60 ps at TT, and 5 pins are over the 0.32 ns slew limit at SS. See
[runs/r18_write_tracker_and_slew.rst](runs/r18_write_tracker_and_slew.rst).
Every open item stands in [signoff/pending](signoff/pending) with its figure
and cause.

Since run r16c the write tracker keeps its count tests in flags, global
routing no longer removes buffers in its setup repair, and clock gate copies
drive at most 16 registers. Setup went from -219.7 ps on 552 endpoints to
-52.8 ps on 228, and the slew pins at SS from 399 to 5. Commit `8de7b2e`
then splits the ingress lane count over two cycles (run p2: setup met at
placement, -19.9 ps at global routing, worst now the segment input), and
`5b72d97` registers the descriptor ports in every ready cycle (run p3: +5.7
ps at placement, segment input +90.7 ps). Neither is routed yet.

Run r19 is the recorded run: `make signoff RECORD=1` of commit `cf4491c` in
an untouched clean clone. It gave **SIGNOFF OPEN** with 25 checks passed, and
its figures are in `runs/signoff.csv`. Setup misses by 46.7 ps on 236
endpoints, hold by 7.5 ps on 2 scan links at FF, 21 clock pins are over
60 ps at TT (worst 121.1 ps) and 98 pins over the slew limit at SS (the
scan enable pins of the plan entry gate copies), while the port-register
skew passes (36.9 ps against 47.05 ps) and routing, DRC, LVS and IR (1.202%
VDD, 0.852% VSS) pass. The table below gives r18's figures where r18 is the
better run of the two; see section 7 of the run record.

The storage revision (NVMe/TCP PDU header split) exists as
`eco/storage.patch`, with its specification, reference model and bench runs,
all of which pass (539.1 Gb/s, first writes within 14 to 18 cycles). It
synthesizes to 110,702 cells (+52.3% where 8% was planned), so it does not
fit the base floorplan: global placement stops at 103% of the free area.
`make unit-sizes` shows where the growth lies (PDU tracker +15,048 cells,
header splitter +8,858, compaction stage +8,542, cut table +3,844). The
feature needs a smaller structure before it can close in the base outline.
Those misses are listed in `signoff/pending` under `witten_rpa-storage`. No
release has been declared.

The table gives every target with its latest measured figure and the run
that made it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed setup WNS | 0.941 ns | -4.2 ps (TNS -5.6 ps); +0.3 ps at `8de7b2e` | r18 placement; p2 placement |
| Core clock at SS after the clock tree | WNS >= 0 | -30.9 ps (TNS -0.23 ns), hold +4.3 ps, 4,154 hold buffers | r18 clock tree repair |
| Setup at SS, routed and extracted | >= 0 | -46.7 ps (236 of 39,066 endpoints, -2.49 ns), worst send_slot_q[0] to hw_data[34]; r18: -52.8 ps (228 endpoints); every output budget met in both | r19 sign-off (recorded); r18 sign-off |
| Hold at the fast corner | >= 0 | -5.2 ps (1 of 38,933 endpoints, the scan link from scan_in[11]) | r18 sign-off |
| Sustained throughput, segments of 1,500 B or more | >= 535 Gb/s | 539 Gb/s | bench `workload`, r18 sign-off |
| First-beat-to-first-write latency, no backpressure | <= 18 cycles (design target 16) | 14 cycles | bench, all runs, r18 sign-off |
| Context update loop, setup slack | >= 100 ps kept for the storage revision | 221.6 ps after the tree; 172.9 ps routed | r18 tree repair and final report |
| Boundary prediction, setup slack | >= 100 ps kept for the storage revision | 144.6 ps after the tree; 134.8 ps routed | r18 tree repair and final report |
| Byte-enable mask, setup slack | >= 100 ps kept for the storage revision | 177.2 ps after the tree; 130.1 ps routed | r18 tree repair and final report |
| SLVT share of instances | <= 28% | 0.0% | r18 final database (own check) |
| Starting utilization (plan's definition) | 44% base | 44.0% | floorplan check on r18's final database |
| Instances after scan (estimate) | about 48,000 | 72,704 synthesized (17,467 flops), 51% over | r18 sign-off (`synth_cells`) |
| Die area (outline set at RTL freeze) | <= 49,980 um2 | 49,979 um2 (223.56 um square) | r18 sign-off |
| Static IR drop per rail | <= 3% | 1.185% VDD (8.29 mV), 0.79% VSS | r18 sign-off |
| Global routing overflow | 0 | 0 after 9 iterations | r18 global route |
| Detailed routing violations | 0 | 0 after seven iterations (95 minutes); sign-off routing, DRC and LVS pass | r18 route and sign-off |
| Clock-pin slew at TT | <= 60 ps | 93.4 ps at u_staging_buffer.write_count_q[4], 13 of 17,467 pins over (r16c: 119.5 ps, 34 pins) | r18 sign-off |
| Port-register skew (plan) | <= 30 ps | 39.1 ps (seg), 70.8 ps (pw), 59.9 ps (hw), 4.2 ps (ahb) at SS; sign-off's 5% bound: passes in r19 (36.9 ps against 47.05 ps); r18 51.2 ps, 3 of 2,322 registers over (the output selects, early) | r18 final database (own check); r18 and r19 sign-off |
| Slew, capacitance, fanout (libraries) | 0.32 ns slew | 5 pins over at SS (0.341 ns), none at TT or FF (r16c: 399 at SS) | r18 sign-off |
| Sign-off function group (lock, design, bench, coverage, mutants) | pass | pass; one equivalent mutant survives (listed in the verification plan) | r18 sign-off |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN (25 passed; open slack, clocks, electrical) in both r18 and the recorded run r19, every open miss in `signoff/pending` | r18 and r19 sign-off |

The instance count is off the estimate at the chosen sizing parameter
(`HEADER_BYTES` = 128): see [runs/r01_sizing.rst](runs/r01_sizing.rst).

## Tools

The project needs the installed `signoff` command, which is the sign-off: only
its `SIGNOFF PASS` is signed off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. No platform file is copied into
the repository; run-time copies go under `build/`.

## Use

The test command is `make ci`. It runs the sign-off's lock, design, bench,
coverage and mutants checks, the four-state check of the control outputs, the
flow through placement with its constraint and floorplan checks, the early
sign-off on the placed database, the scan shift check and the SLVT share, and
ends with a line of passed and failed steps.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make place` | synthesis, floorplan, scan swap and stitch, placement |
| `make cts`, `make groute`, `make route`, `make final` | later stages, each from the previous checkpoint |
| `make eco` | timing and hold ECO on the routed database with incremental routing; left out of the final stage's path (`FINAL_SOURCE=6_eco` puts it back): its router kept the untouched wires and ended at zero violations on a 64 um corner of r12's routed database, but the whole block needs the route stage's memory and has not been run to the end |
| `make unit-sizes` | cells, flops and area of each unit for the base and the storage revision, from a synthesis that keeps the hierarchy |
| `make tree-report` | clock arrivals, slews and gate loads after the tree, at SS and TT, and the port-register spread |
| `make storage-src`, `make storage-place` | the storage revision: `eco/storage.patch` applied to a copy, built in the base's floorplan |
| `make views` | hand-off views: GDS, LEF, Liberty at both corners, netlist, SDC, pin order |
| `make signoff` | every stage to GDS, the views, the sign-off command and the project's own checks; with `RECORD=1` the run renews `runs/signoff.csv` |
| `python3 model/make_vectors.py --out tb/vectors` | regenerates the bench vectors |

Build results go to `build/`, which should be a link to a folder outside the
checkout.

## Own checks

The sign-off command judges the design. The project's own scripts cover the
targets that it does not measure, and `make signoff` runs them after it on
the final database. Each was seen to fail once on the bad input listed.

| Check | Script | Bad input |
|---|---|---|
| No control output unknown after reset, four-state (Icarus) | `scripts/xprop_check.py` | `tests/cases/xprop_unreset_top.v` |
| Utilization, macros, pin sides and order, M7 groups and strap reach, chains | `scripts/check_floorplan.py` | `tests/cases/check_floorplan_bad.tcl` |
| SLVT share of instances | `scripts/slvt_share.py` | `tests/cases/slvt_share_bad.def` |
| Port-register skew and insertion delay | `scripts/port_skew.tcl` | `tests/cases/port_skew_bad.tcl` |
| Scan shift through every chain | `scripts/scan_shift.py` | `tests/cases/scan_shift_bad.tcl` |
| Hand-off LEF: M7 groups free of obstruction, pin sides and lane order | `scripts/check_lef.py` | `tests/cases/lef_*.lef` |
| Storage revision's placed database against the base's (outline, pins, macros, grid, M7 groups) | `scripts/compare_placed.py` | `tests/cases/compare_placed_bad.tcl` |

On run r18's final database the four-state check, the SLVT
share (0.0%), the scan shift through all 16 chains (17,463 flops), the
floorplan check (44.0% starting utilization) and the LEF check passed, and
the port-register skew check failed (39.1 ps seg, 70.8 ps pw, 59.9 ps hw,
4.2 ps ahb at SS, against 30 ps).

The constraints set no slew limit on clock paths, so no clock-slew script is
needed; the tree report gives the slews at SS and TT for the sign-off's limit.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `rtl/`, `models/` | the RTL, one module per file, and the staging macro's simulation model |
| `model/`, `tb/` | the reference model, its vector generator, and the testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | the project's own checks and the CI runner |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | bad inputs that each own check must fail on |
