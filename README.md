# Witten-RPA

Witten-RPA is the zero-copy receive page aligner of one 400G NIC port. It takes
TCP segments from the receive parser on a 512-bit stream, writes each header to
a side ring as a record and writes the payload into the flow's posted receive
buffer, split at every 4 KiB page, so that application data lands
page-aligned. It is one flat ASAP7 block, `witten_rpa`, at 1.0625 GHz
(0.941 ns) at SS, 0.63 V, 100 C, with 21 SRAM macros. This is the base
(web-offload) revision; the storage revision with NVMe/TCP PDU header split is
built as an ECO of it in the same floorplan.

![Base revision, run r16c final database](doc/layout.png)

*Base revision, run r16c final database (cells only, drawn by `flow/image.py`
from the final DEF): context banks along the north and south edges, payload
staging macros near the east edge with their pin channel and the output
stage's strip beside the pw\_ pins, header staging macro at the north-east
corner, and the six reserved M7 track groups hatched.*

## Status

The design is **not signed off**. The last sign-off of a routed database is
run r12's (a working run on the routed database of r11's RTL and clock tree):
it passed routing, DRC, LVS and the static IR drop (1.51% on VDD, 1.02% on
VSS) with 20 checks in all, and left setup (-281.5 ps at SS), hold
(-17.4 ps at FF), port-register skew, clock slew and electrical open; see
[runs/r12_tree_and_routing.rst](runs/r12_tree_and_routing.rst).

Run r16 moved the pw\_ output stage beside its pins and brought the clock
tree within the slew limit on all but a few pins; see
[runs/r16_output_stage_and_tree.rst](runs/r16_output_stage_and_tree.rst).
Each pw\_ output's cone is held in a row beside its pin during global
placement, and each of nine output select copies drives the lanes whose pins
stand together: the pw\_ outputs went from -303.1 ps (r14) to +7.9 ps at
global routing, and TNS from -106.4 ns to -13.2 ns (run r16c). The tree
buffers its own wires every 50 um and puts repeaters on nets whose loads lie
over 60 um away: 144 clock pins were over 60 ps at TT in r14's tree and 4 in
r16's. The recorded clean-clone run of commit `0f09460`
stopped at global routing with overflow in three gcells, which the route
stage refuses. A working run from its tree database with M4 to M7 derated
less and hold repaired with 10 ps of margin (r16c) routed to no violations,
and its sign-off gave SIGNOFF FAIL with 25 checks passed: setup -219.7 ps
on 552 endpoints (the write descriptor head), hold -4.0 ps on 2, port-register
skew 65.1 ps on the 9 output selects, 34 clock pins over 60 ps at TT and 399
slew pins at SS stay open, and routing, DRC, LVS and IR (1.18% VDD, 0.94%
VSS) pass. Every open item stands in [signoff/pending](signoff/pending) with
its figure and cause.

The storage revision (NVMe/TCP PDU header split) exists as
`eco/storage.patch`, with its specification, reference model and bench runs,
all ten of which pass (539.1 Gb/s, first writes within 14 to 18 cycles). Its
PDU header walk now misses setup by 428.1 ps on the synthesized netlist
(from 3.05 ns), and it synthesizes to 110,702 cells (+52.3% where 8% was
planned), so it does not fit the base floorplan: global placement stops at
103% of the free area. Those misses are listed in `signoff/pending` under
`witten_rpa-storage`. No release has been declared.

The table gives every target with its latest measured figure and the run
that made it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed setup WNS | 0.941 ns | -40.4 ps (TNS -0.70 ns); pw\_ outputs +23.1 ps, seg\_ input -4.8 ps | r16 placement (recorded run, `0f09460`) |
| Core clock at SS after the clock tree | WNS >= 0 | -154.7 ps (TNS -9.65 ns), hold +4.7 ps, 3,877 hold buffers; worst the write descriptor head | r16 clock tree repair (recorded run) |
| Setup at SS, routed and extracted | >= 0 | -219.7 ps (552 of 38,670 endpoints, -21.5 ns), worst the write descriptor head; pw\_ outputs -4.0 ps on 1 endpoint | r16c sign-off (working run) |
| Hold at the fast corner | >= 0 | -4.0 ps (2 of 38,663 endpoints, a scan link from scan_in[11]) | r16c sign-off (working run) |
| Sustained throughput, segments of 1,500 B or more | >= 535 Gb/s | 539 Gb/s | bench `workload`, function group at `82074a6` |
| First-beat-to-first-write latency, no backpressure | <= 18 cycles (design target 16) | 14 cycles | bench, all runs, function group at `82074a6` |
| Context update loop, setup slack | >= 100 ps kept for the storage revision | 222.6 ps placed, 177.0 ps after the tree; 99.0 ps routed | r16 placement and tree; r16c final report |
| Boundary prediction, setup slack | >= 100 ps kept for the storage revision | 181.6 ps placed, 161.5 ps after the tree; 147.0 ps routed | r16 placement and tree; r16c final report |
| Byte-enable mask, setup slack | >= 100 ps kept for the storage revision | 189.5 ps placed, 69.4 ps after the tree; 22.7 ps routed | r16 placement and tree; r16c final report |
| SLVT share of instances | <= 28% | 0.0% | r16c final database (own check) |
| Starting utilization (plan's definition) | 44% base | 44.0% | floorplan check on r16c's final database |
| Instances after scan (estimate) | about 48,000 | 72,667 synthesized (17,463 flops), 51% over | synthesis at `0f09460` |
| Die area (outline set at RTL freeze) | <= 49,980 um2 | 49,979 um2 (223.56 um square) | r10 floorplan |
| Static IR drop per rail | <= 3% | 1.18% VDD (8.27 mV), 0.94% VSS | r16c sign-off |
| Global routing overflow | 0 | 0 after 13 iterations (r16c); 3 after 30 in the recorded run r16 | r16c and r16 global route |
| Detailed routing violations | 0 | 0 after six iterations (74 minutes); sign-off routing, DRC and LVS pass | r16c route and sign-off |
| Register clock arrivals at SS | insertion <= 420 ps, 10th to 90th percentile <= 40 ps | median 357.8 ps, max 430.0 ps (the output selects' leaves), 27.2 ps | r16 tree (recorded run), tree report |
| Clock-pin slew at TT | <= 60 ps | 119.5 ps at u_staging_buffer.current_valid_q, 34 of 17,463 pins over (r12: 264.4 ps, 78 pins) | r16c sign-off (working run) |
| Port-register skew (plan) | <= 30 ps | 39.9 ps (seg), 90.9 ps (pw), 47.1 ps (hw), 7.2 ps (ahb) at SS after the tree; sign-off's 5% bound on the routed database: 65.1 ps against 47.05 ps, 9 of 2,321 registers over (the output selects) | r16 tree (own check); r16c sign-off |
| Sign-off function group (lock, design, bench, coverage, mutants) | pass | pass | commit `82074a6` |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL (25 passed; open slack, clocks, electrical; record fails against the r09 figures), every open miss in `signoff/pending` | r16c sign-off (working run) |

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

On run r16c's final database (working run) the four-state check, the SLVT
share (0.0%), the scan shift through all 16 chains (17,459 flops), the
floorplan check (44.0% starting utilization) and the LEF check passed, and
the port-register skew check failed (39.8 ps seg, 90.9 ps pw, 47.1 ps hw,
7.2 ps ahb at SS, against 30 ps).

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
