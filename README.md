# Witten-RPA

Witten-RPA is the zero-copy receive page aligner of one 400G NIC port. It takes
TCP segments from the receive parser on a 512-bit stream, writes each header to
a side ring as a record and writes the payload into the flow's posted receive
buffer, split at every 4 KiB page, so that application data lands
page-aligned. It is one flat ASAP7 block, `witten_rpa`, at 1.0625 GHz
(0.941 ns) at SS, 0.63 V, 100 C, with 21 SRAM macros. This is the base
(web-offload) revision; the storage revision with NVMe/TCP PDU header split is
built as an ECO of it in the same floorplan.

![Base revision, run r29 final database](doc/layout.png)

*Base revision, run r29 final database (cells only, drawn by `flow/image.py`
from the final DEF): context banks along the north and south edges, payload
staging macros near the east edge with their pin channel and the output
stage's strip beside the pw\_ pins, header staging macro at the north-east
corner, and the six reserved M7 track groups hatched.*

## Status

The design is **not signed off**, and no release has been declared.

The latest complete recorded run is r29: `make signoff RECORD=1 THREADS=12
STORAGE_THREADS=3` in an untouched clean clone of commit `15c571a`. It gave
**SIGNOFF FAIL** for the base with 27 checks passed and only slack failing:
setup missed by 8.3 ps at SS on 5 of 39,060 endpoints (TNS -27.4 ps), from
`u_header_splitter.send_slot_q[1]` to `hw_data[12]`; hold passed (+5.6 ps at
FF) and its pending row, left from r28, failed as stale. Clocks (port skew
34.0 ps against sign-off's 47.05 ps, clock-pin slew 49.7 ps at TT), routing,
DRC, LVS, IR drop (1.09% VDD, 0.79% VSS), electrical, power (177.0 mW),
equivalence, crossings, gate-level simulation, bench, coverage and mutants
pass. The session stopped during that sign-off; the sign-off and own checks
were run again on the same build from a clone of the same commit. The ECO
repair now estimates the nets that it changes as placed, and the route after
it took 38.8 ps of its +30.5 ps.

Two changes followed. A threshold-swap stage (`flow/eco_vt.tcl`) now runs on
the ECO's routed database: cells of setup paths under 10 ps take the faster
threshold of the same footprint, so no wire changes. On r29's database
(working run v30, not a recorded run) it swapped 132 cells and sign-off read
+24.2 ps of setup and +5.6 ps of hold; LVS and DRC pass once the stream reads
the SLVT LEF, which it now does. Synthesis keeps each synchronous reset as its
own gate ahead of the flop (`flow/reset_last.v`), so that the four-state check
passes on the netlist. Recorded run r30 of commit `3d7d0df` takes both; it
had not ended when this was written. Two of the project's own checks fail on
r29's final database: the port-register skew against the plan's 30 ps
(34.3 ps seg, 56.1 ps pw, 69.7 ps hw at SS) and the four-state reset check on
the netlist (which predates the reset gates). The records are
[runs/r29_recorded_signoff.rst](runs/r29_recorded_signoff.rst) and
[runs/r28_recorded_signoff.rst](runs/r28_recorded_signoff.rst); the sign-off
figures are in `runs/signoff.csv`.

The storage revision (NVMe/TCP PDU header split) is `eco/storage.patch`,
with its specification, reference model and bench. In r28 and r29 it synthesized to
105,368 cells (+43.2% over the base where about 8% was planned) and was
placed in the base floorplan at 64.2% starting utilization against the 48%
planned, with -704.2 ps of setup at placement. The comparison of the two
placed databases passes. Its function checks pass in its sign-off: lock,
design, size, the bench (16 items, largest latency 16 cycles,
539.1 Gb/s), coverage and mutants. The base's 11 runs pass on the storage RTL
outside the bench (run s24-bench). Runs with vector seeds 2 to 9 outside the
bench pass every storage run but one, which the bench's latency check holds
to 18 cycles where the specification allows 20; that case and a segment
behind one whose last beat holds two PDU header starts are listed in the
verification plan, section 7.5. The revision is not taken into the tree and
routing, because it does not fit the base's outline at its present size:
smaller structures that keep the function of the specification's section 11
reach about 60.4% (run s27), so 48% needs a decision on the requirement.
It therefore has no routed sign-off, final netlist or views.
Every miss of both revisions stands in [signoff/pending](signoff/pending)
with its figure and cause.

The earlier ECO route runs, which routed only the changed nets and did not
converge, are in [runs/eco26_incremental_route.rst](runs/eco26_incremental_route.rst)
and [runs/r27_recorded_eco_route.rst](runs/r27_recorded_eco_route.rst). The
last sign-off before r28 was r20's (setup -64.4 ps, port skew 56.5 ps), in
[runs/r20_slew_hold_tree_and_eco.rst](runs/r20_slew_hold_tree_and_eco.rst).

The table gives every target with its latest measured figure and the run
that made it. Runs r23, r27, r28 and r29 share every stage up to the route; r30 differs from placement on (reset gates).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed setup WNS | 0.941 ns | +5.1 ps (TNS 0); -3.5 ps (TNS -5.4 ps) with the reset gates | r29 placement; r30 placement |
| Core clock at SS after the clock tree | WNS >= 0 | -1.6 ps (TNS -1.8 ps), hold +4.9 ps; +0.3 ps, hold +4.0 ps with the reset gates | r29 clock tree repair; r30 |
| Setup at SS, routed and extracted | >= 0 | -8.3 ps (5 of 39,060 endpoints, TNS -27.4 ps), u_header_splitter.send_slot_q[1] to hw_data[12]; first route -67.7 ps, +30.5 ps after the ECO repair, -8.3 ps after the ECO route; +24.2 ps after the threshold swap on the same database (not recorded) | r29 sign-off (recorded); v30 sign-off |
| Hold at every corner | >= 0 | +5.6 ps at FF | r29 sign-off |
| Sustained throughput, segments of 1,500 B or more | >= 535 Gb/s | 539 Gb/s base, 539.1 Gb/s storage | bench `workload`, r28 sign-off |
| First-beat-to-first-write latency, no backpressure | <= 18 cycles (design target 16) | 14 cycles base, 16 storage | bench, all runs, r28 sign-off |
| Context update loop, setup slack | >= 100 ps kept for the storage revision | +77.1 ps placed, +28.7 ps after the ECO route; +77.9 ps placed and +25.6 ps at global route with the reset gates | r29; r30 |
| Boundary prediction, setup slack | >= 100 ps kept for the storage revision | +341.7 ps placed, +284.5 ps after the ECO route | r29 |
| Byte-enable mask, setup slack | >= 100 ps kept for the storage revision | +208.4 ps placed, +118.5 ps after the ECO route | r29 |
| SLVT share of instances | <= 28% | 0.0% without the swap; 0.1% with it | r29 final database; v30 (own check) |
| Starting utilization (plan's definition) | 44% base (at most 48 / 1.08 = 44.44%), 48% storage | 44.2% base, 44.41% with the reset gates; 64.2% storage | floorplan check on r29's and r30's placed databases |
| Instances after scan (estimate) | about 48,000 (base), about 52,000 (storage) | 73,557 synthesized (17,521 flops), 53% over; storage 105,368 | r28 synthesis |
| Die area (outline set at RTL freeze) | <= 49,980 um2 | 49,979 um2 (223.56 um square) | r29 sign-off |
| Static IR drop per rail | <= 3% | 1.088% VDD (7.61 mV), 0.786% VSS | r29 sign-off |
| Global routing overflow | 0 | 0 | r29 and r30 global route |
| Detailed routing violations | 0 | 0 (first route 7 passes in 84 min, ECO route 7 passes in 85 min at 12 threads); sign-off routing, DRC and LVS pass | r29 route, ECO route and sign-off |
| Clock-pin slew at TT | <= 60 ps | 49.7 ps, no pin over | r29 sign-off |
| Port-register skew (plan) | <= 30 ps | 34.3 ps (seg), 56.1 ps (pw), 69.7 ps (hw), 6.9 ps (ahb) at SS on the final extraction; sign-off's own bound passes: 34.0 ps against 47.05 ps, 0 of 2,321 registers over | r29 final database (own check, run by hand) and sign-off |
| Slew, capacitance, fanout (libraries) | 0.32 ns slew | no pin over at any corner, worst 0.279 ns at SS | r28 sign-off |
| Sign-off function group (lock, design, bench, coverage, mutants) | pass | pass for both revisions; one equivalent mutant survives (listed in the verification plan) | r28 sign-off |
| Placed databases of both revisions identical in outline, pins, macros and M7 groups | pass | pass | r28 |
| Full sign-off | SIGNOFF PASS | base SIGNOFF FAIL (27 passed; slack open); storage placed only, its sign-off not run in r29 (SIGNOFF FAIL in r28) | r29 sign-off |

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
coverage and mutants checks, the four-state check of the control outputs on
the RTL and on the synthesized netlist, the flow through placement with its constraint and floorplan checks, the early
sign-off on the placed database, the scan shift check and the SLVT share, and
ends with a line of passed and failed steps. The storage revision is placed
beside the base from the base's floorplan, and gets the same sign-off checks of
function, the comparison of its placed database with the base's (with its
planted faults) and the early sign-off. Its own floorplan check is left out
of CI, because it fails on the revision's starting utilization (a listed
miss); `make signoff` runs it. CI took 72 and 82 minutes in runs ci23 and
ci24, each beside a recorded run, against an aim of 20 minutes; the storage
revision's global placement at 98.6% of the free area is most of it.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make place` | synthesis, floorplan, scan swap and stitch, placement |
| `make cts`, `make groute`, `make route`, `make final` | later stages, each from the previous checkpoint |
| `make eco` | timing and hold ECO on the routed database: repair on its extracted parasitics, with the nets that it changes estimated as placed (`flow/eco.tcl`), then the whole block routed again from its guides in a process of its own (`flow/eco_route.tcl`) |
| `make eco-vt` | threshold swap on the ECO's routed database (`flow/eco_vt.tcl`): cells of setup paths under 10 ps of slack at SS take the faster threshold of the same footprint (RVT to LVT, LVT to SLVT), clock-network cells excepted, and a swap that breaks hold at FF is undone; no cell moves and no wire changes. The final stage reads its database (`FINAL_SOURCE=6_eco` leaves the swap out, `FINAL_SOURCE=6_route` the whole ECO) |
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
| SLVT share of instances | <= 28% | 0.0% without the swap; 0.1% with it | r29 final database; v30 (own check) |
| Port-register skew and insertion delay | `scripts/port_skew.tcl` | `tests/cases/port_skew_bad.tcl` |
| Scan shift through every chain | `scripts/scan_shift.py` | `tests/cases/scan_shift_bad.tcl` |
| Hand-off LEF: M7 groups free of obstruction, pin sides and lane order | `scripts/check_lef.py` | `tests/cases/lef_*.lef` |
| Storage revision's placed database against the base's (outline, pins, macros, grid, M7 groups) | `scripts/compare_placed.py` | `tests/cases/compare_placed_bad.tcl` |
| Every cell of the final DEF has a LEF before the GDS is streamed | `flow/stream.py` | `tests/cases/stream_unknown_master.def` |

The port-register check reads the final extraction since commit `bfa9da9`
(before, the placement estimate). On run r28's final database the SLVT share
(0.0%), the scan shift through all 16 chains (17,517 flops), the floorplan
check (44.2% starting utilization) and the LEF check passed. Two failed: the
port-register skew (19.4 ps seg, 71.2 ps pw, 69.3 ps hw, 6.6 ps ahb at SS,
against 30 ps), and the four-state check on the netlist, where hw_valid and
hw_last stay unknown after reset because two header splitter registers
(`assembled_q[4]`, `predicted_q[4]`) have their synchronous reset folded into
logic that reads their own output (run xp28). The four-state check passed on
r20's netlist, before the balanced logic mapping. Synthesis now keeps each
synchronous reset as a library AND or OR cell right ahead of its flop
(`flow/reset_last.v`), and that synthesized netlist passes the check (run
x29), which CI now also runs; no recorded run has taken the change yet. On the placed storage
revision the floorplan check fails on its starting utilization (64.2%) and
the comparison with the base's placed database passes (r28).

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
