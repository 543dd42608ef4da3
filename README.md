# Witten-RPA

Witten-RPA is the zero-copy receive page aligner of one 400G NIC port. It takes
TCP segments from the receive parser on a 512-bit stream, writes each header to
a side ring as a record and writes the payload into the flow's posted receive
buffer, split at every 4 KiB page, so that application data lands
page-aligned. It is one flat ASAP7 block, `witten_rpa`, at 1.0625 GHz
(0.941 ns) at SS, 0.63 V, 100 C, with 21 SRAM macros. This is the base
(web-offload) revision; the storage revision with NVMe/TCP PDU header split is
built as an ECO of it in the same floorplan.

![Base revision, run r20 final database](doc/layout.png)

*Base revision, run r20 final database (cells only, drawn by `flow/image.py`
from the final DEF): context banks along the north and south edges, payload
staging macros near the east edge with their pin channel and the output
stage's strip beside the pw\_ pins, header staging macro at the north-east
corner, and the six reserved M7 track groups hatched.*

## Status

The design is **not signed off**, and no release has been declared.

The recorded run is r20: `make signoff RECORD=1 THREADS=8` in an untouched
clean clone of commit `b6e8a51`. For the base it built every stage to GDS and
gave **SIGNOFF FAIL** with 25 checks passed. Routing, DRC, LVS, IR drop,
equivalence, crossings, gate-level simulation, bench, coverage and mutants
pass, and so do hold at every corner, slew and capacitance at every corner
and the clock-pin slew at TT (48.1 ps). The `electrical` check failed only
because its pending row was still listed while nothing failed under it; the
row has been removed since. Two checks stay open: setup misses by 64.4 ps on
186 endpoints (the staging buffer's wide selects), and the port-register skew
reads 56.5 ps against 47.05 ps (the segment input registers early). Its
figures are in `runs/signoff.csv`, and the record is
[runs/r20_slew_hold_tree_and_eco.rst](runs/r20_slew_hold_tree_and_eco.rst).

The ECO stage repairs r20's routed database to +2.95 ps of setup with hold
met (run eco20b, on the routed parasitics), and then routes the whole block
again in a process of its own, because routing only the changed nets held
more than 38 GB. That route ended at 0 violations, and the flow's extracted
report read -10.0 ps of setup (TNS -25.9 ps) and +8.9 ps of hold. The sign-off
command has not been run on it. The ECO stage has been in the sign-off path
since commit `8b12de9`, and no recorded run with it has reached the sign-off
yet. r20's two open checks (slack and clocks) were taken out of
signoff/pending at that commit, in expectation of the next recorded run, and
are open here.

The storage revision (NVMe/TCP PDU header split) is `eco/storage.patch`,
with its specification, reference model and bench. It synthesizes to
105,553 cells (+44.7% over the base where about 8% was planned) and is placed
in the base floorplan, at 64.2% starting utilization against the 48% planned
(98.6% of the free area with the placement padding) and -704.2 ps of setup at
placement (CI run ci24 on commit `3bbce35`). The comparison of the two placed
databases passes. Its function checks pass: lock, design, the bench's 12
storage runs with a largest latency of 18 cycles and 539.1 Gb/s, coverage
(lines 99.3%, branches 98.7%) and mutants (run chk25, commit `68f2db7`). The
base's 11 runs pass on the storage RTL outside the bench (run s24-bench).
Runs with vector seeds 2 to 9 outside the bench pass every
storage run but one, which the bench's latency check holds to 18 cycles where
the specification allows 20; that case and a segment behind one whose last
beat holds two PDU header starts are listed in the verification plan,
section 7.5. The revision is not taken into the tree and routing, because it
does not fit the base's outline at its present size.
Every other miss of both revisions stands in [signoff/pending](signoff/pending)
with its figure and cause.

The latest recorded run, r27, is `make signoff RECORD=1 THREADS=12` in a
clean clone of commit `02396b9`. It repeated r23 exactly up to the route
(0 violations in 87 minutes at 12 threads) and the ECO repair (-67.7 ps to
+21.7 ps on the routed extraction, now with a legal placement). Its ECO route,
which routes only the changed nets with every other wire held as fixed metal,
came down to one violation, an M2 short beside a held clock net, and the
router then crashed while writing the result (signal 11), so r27 has no final
database and no sign-off ([runs/r27_recorded_eco_route.rst](runs/r27_recorded_eco_route.rst)).
The ECO stage now releases clock wires over the changed cells' pins too. On
r27's repaired database that route (run eco27c, in a working folder) came
down to 3 violations by its 12th pass and held 3 to 7 through its 47th, so
the ECO route still does not converge to zero.
The earlier ECO route runs are in
[runs/eco26_incremental_route.rst](runs/eco26_incremental_route.rst).

The table gives every target with its latest measured figure and the run
that made it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed setup WNS | 0.941 ns | +5.1 ps (TNS 0) | r23 placement |
| Core clock at SS after the clock tree | WNS >= 0 | -1.6 ps (TNS -1.8 ps), hold +4.9 ps | r23 clock tree repair |
| Setup at SS, routed and extracted | >= 0 | -64.4 ps (186 of 39,067 endpoints, -2.92 ns) in the last sign-off, worst u_staging_buffer.stored_q to g_out_slot[0].entry_q[301]; every output budget met. r23 routed: -67.7 ps (822 endpoints, -5.55 ns), worst the header rotator and the pair gate enables, +21.7 ps after the ECO repair, not yet routed again | r20 sign-off (recorded); r23 route and ECO repair |
| Hold at every corner | >= 0 | passes: +3.5 ps at FF, +13.4 ps at TT, +10.9 ps at SS | r20 sign-off |
| Sustained throughput, segments of 1,500 B or more | >= 535 Gb/s | 539 Gb/s | bench `workload`, r20 sign-off |
| First-beat-to-first-write latency, no backpressure | <= 18 cycles (design target 16) | 14 cycles | bench, all runs, r20 sign-off |
| Context update loop, setup slack | >= 100 ps kept for the storage revision | +77.1 ps placed, +63.0 ps after the tree, +29.8 ps at global routing, +33.1 ps routed (the figures up to r20 were the bank select's) | r23 |
| Boundary prediction, setup slack | >= 100 ps kept for the storage revision | +341.7 ps placed, +285.1 ps routed | r23 placement and route |
| Byte-enable mask, setup slack | >= 100 ps kept for the storage revision | +208.4 ps placed, +114.6 ps routed | r23 placement and route |
| SLVT share of instances | <= 28% | 0.0% | r20 final database (own check) |
| Starting utilization (plan's definition) | 44% base, 48% storage | 44.2% base (r20); 64.2% storage | floorplan check on r20's final database; on ci24's storage placement |
| Instances after scan (estimate) | about 48,000 (base), about 52,000 (storage) | 73,557 synthesized (17,521 flops), 53% over; storage 105,553 | r23 synthesis; s22-synth |
| Die area (outline set at RTL freeze) | <= 49,980 um2 | 49,979 um2 (223.56 um square) | r20 sign-off |
| Static IR drop per rail | <= 3% | 1.109% VDD (7.76 mV), 0.839% VSS | r20 sign-off |
| Global routing overflow | 0 | 0 | r23 global route |
| Detailed routing violations | 0 | 0 after the stubborn-tile passes (87 min at 12 threads); sign-off routing, DRC and LVS pass in r20; the ECO route of the repaired database left 1 (r27) and 3 (eco27c) | r27 route; r20 sign-off |
| Clock-pin slew at TT | <= 60 ps | 48.1 ps, no pin over (r19: 121.1 ps on 21 pins) | r20 sign-off |
| Port-register skew (plan) | <= 30 ps | 31.4 ps (seg), 56.0 ps (pw), 69.0 ps (hw), 6.6 ps (ahb) at SS on the routed extraction before the ECO stage's port-register step, about 21 to 26 ps expected after it (not routed); r20's final database read 79.7, 76.8, 93.6 and 5.6 ps on the placement estimate; sign-off's bound: 56.5 ps against 47.05 ps, 10 of 2,322 registers over | own check on r23's routed database (run eco26-repair); r20 final database and sign-off |
| Slew, capacitance, fanout (libraries) | 0.32 ns slew | no pin over at any corner, worst 0.307 ns at SS (r19: 98 pins at SS) | r20 sign-off |
| Sign-off function group (lock, design, bench, coverage, mutants) | pass | pass; one equivalent mutant survives (listed in the verification plan) | r20 sign-off |
| Placed databases of both revisions identical in outline, pins, macros and M7 groups | pass | pass | ci23, ci24 |
| Full sign-off | SIGNOFF PASS | base SIGNOFF FAIL (25 passed; electrical failed on a stale pending row; open slack, clocks); storage SIGNOFF FAIL (not placed at that commit) | r20 sign-off |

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
| `make eco` | timing and hold ECO on the routed database: repair on its extracted parasitics (`flow/eco.tcl`), then the whole block routed again from its guides in a process of its own (`flow/eco_route.tcl`); the final stage reads its database (`FINAL_SOURCE=6_route` leaves it out) |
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

The port-register check reads the final extraction since commit `bfa9da9`
(before, the placement estimate). On run r20's final database the four-state check, the SLVT
share (0.0%), the scan shift through all 16 chains (17,517 flops), the
floorplan check (44.2% starting utilization) and the LEF check passed, and
the port-register skew check failed (79.7 ps seg, 76.8 ps pw, 93.6 ps hw,
5.6 ps ahb at SS, against 30 ps). On the placed storage revision (CI run
ci24) the floorplan check fails on its starting utilization (64.2%) and the
comparison with the base's placed database passes.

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
