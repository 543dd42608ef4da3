# Witten-RPA

Witten-RPA is the zero-copy receive page aligner of one 400G NIC port. It takes
TCP segments from the receive parser on a 512-bit stream, writes each header to
a side ring as a record and writes the payload into the flow's posted receive
buffer, split at every 4 KiB page, so that application data lands
page-aligned. It is one flat ASAP7 block, `witten_rpa`, at 1.0625 GHz
(0.941 ns) at SS, 0.63 V, 100 C, with 21 SRAM macros. This is the base
(web-offload) revision; the storage revision with NVMe/TCP PDU header split is
built as an ECO of it in the same floorplan.

![Base revision, run r30 final database](doc/layout.png)

*Base revision, run r30 final database (cells only, drawn by `flow/image.py`
from the final DEF): context banks along the north and south edges, payload
staging macros near the east edge with their pin channel and the output
stage's strip beside the pw\_ pins, header staging macro at the north-east
corner, and the six reserved M7 track groups hatched.*

## Status

The base revision was **signed off** by recorded run r30 (SIGNOFF PASS) at commit `3d7d0df`. The RTL has changed since, and the present RTL of neither revision is signed off. The storage revision is **not signed off**, and no release has been declared.

The changes after r30 are these. The register file loads its AHB response
registers only outside core reset and keeps a raised acknowledge up through
a core reset until the bridge drops its request, so an access that the core
has taken ends OKAY. The AHB bridge keeps an access whose address phase came
right after `ahb_rst_n` rose until it leaves reset. The context update loop
compares the sequence with each source apart. In the storage revision a
zero-length segment that resumes a cut PDU header at a beat boundary gets its
CUT record, and the S1 hold covers a header whose common bytes run into the
last beat. The bench has a test for each that fails on the earlier RTL. The
timing model now holds the arcs from `core_rst_n` to `seg_ready`, `pw_valid`
and `hw_valid`. Recorded run r31 (`make signoff RECORD=1 THREADS=14
STORAGE_THREADS=1` in a clean clone of commit `0bbb2a1`) rebuilds both
revisions with the RTL changes. Its placement read +18.7 ps at SS with the
context loop at +87.8 ps (r30: -3.5 and +77.9 ps) and its clock tree +0.6 ps.
The figures below are r30's, of the earlier RTL, unless a row names r31.

The recorded run is r30: `make signoff RECORD=1 THREADS=14 STORAGE_THREADS=1`
in an untouched clean clone of commit `3d7d0df`. It built both revisions and
the base's views, and gave **SIGNOFF PASS** for the base. All 28 checks that apply passed: lock, size, placement, structure, design, bench, coverage, crossings, equiv, mutants, rtl, grid, gatesim, lvs, drc, macros, power (177.5 mW), parasitics, electrical, corners, slack, ir (1.08% VDD, 0.91% VSS), routing, clocks, sdc, constrained, exceptions and goals.
Setup at SS is met after the threshold swap on the ECO's routed database
(+11.4 ps at SS, worst into the context update loop); the ECO repair had stopped at -20.5 ps and the route after it
read -42.0 ps, and the swap of 290 cells to the faster threshold of the same
footprint took that to +11.4 ps with no wire changed. Hold is met at every
corner (+8.7 ps at FF). Clocks pass with a port-register skew of 37.9 ps against sign-off's 47.05 ps and a clock-pin slew of 55.8 ps at TT against 60 ps. The project's own checks on the final
database: the four-state reset check on the netlist now passes, as do the SLVT share (0.3%) and the scan shift, floorplan and LEF checks; the port-register skew against the plan's 30 ps fails (35.4 ps seg, 68.4 ps pw, 45.8 ps hw, 6.6 ps ahb at SS), a listed miss, and so does the 100 ps setup margin that the plan keeps on the context update loop for the storage revision (+11.4 ps). The record is
[runs/r30_recorded_signoff.rst](runs/r30_recorded_signoff.rst); the run before
it, r29 (SIGNOFF FAIL, setup -8.3 ps), and the working run v30 that tried the
swap on r29's database are in
[runs/r29_recorded_signoff.rst](runs/r29_recorded_signoff.rst). The sign-off
figures are in `runs/signoff.csv`.

The storage revision (NVMe/TCP PDU header split) is `eco/storage.patch`,
with its specification, reference model and bench. In r28 and r29 it synthesized to
105,368 cells, in r30 106,036 (+44% over the base where about 8% was planned) and was
placed in the base floorplan at 64.56% starting utilization against the 48%
planned (r30; 64.2% in r28 and r29), with -636.5 ps of setup at placement (r30). The comparison of the two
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
The storage revision's placement and slack misses stand in
[signoff/pending](signoff/pending) with their figures and causes; its checks
that need a routed database fail on the missing files and are not listed
there (r30 storage sign-off: SIGNOFF FAIL, 6 passed). The base's remaining
misses are the project's own: the port-register skew and the context-loop
margin, both listed.

The earlier ECO route runs, which routed only the changed nets and did not
converge, are in [runs/eco26_incremental_route.rst](runs/eco26_incremental_route.rst)
and [runs/r27_recorded_eco_route.rst](runs/r27_recorded_eco_route.rst). The
last sign-off before r28 was r20's (setup -64.4 ps, port skew 56.5 ps), in
[runs/r20_slew_hold_tree_and_eco.rst](runs/r20_slew_hold_tree_and_eco.rst).

The table gives every target with its latest measured figure and the run
that made it. Runs r23, r27, r28 and r29 share every stage up to the route; r30 carries the reset gates from synthesis on.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed setup WNS | 0.941 ns | -3.5 ps (TNS -5.4 ps) | r30 placement |
| Core clock at SS after the clock tree | WNS >= 0 | +0.3 ps (TNS 0), hold +4.0 ps | r30 clock tree repair |
| Setup at SS, routed and extracted | >= 0 | +11.4 ps at SS (TNS 0), every corner and both modes met; first route -61.7 ps, ECO repair -20.5 ps, ECO route -42.0 ps, threshold swap of 290 cells +11.4 ps | r30 sign-off (recorded) |
| Hold at every corner | >= 0 | +8.7 ps at FF, every corner and both modes met | r30 sign-off |
| Sustained throughput, segments of 1,500 B or more | >= 535 Gb/s | 539 Gb/s base, 539.1 Gb/s storage | bench `workload`, r28 sign-off |
| First-beat-to-first-write latency, no backpressure | <= 18 cycles (design target 16) | 14 cycles base, 16 storage | bench, all runs, r28 sign-off |
| Context update loop, setup slack | >= 100 ps kept for the storage revision | +77.9 ps placed, +25.6 ps at global route, +11.4 ps final (the block's worst path) | r30 |
| Boundary prediction, setup slack | >= 100 ps kept for the storage revision | +294.4 ps placed, +218.7 ps final | r30 |
| Byte-enable mask, setup slack | >= 100 ps kept for the storage revision | +223.6 ps placed, +141.0 ps final | r30 |
| SLVT share of instances | <= 28% | 0.3% (282 cells of the threshold swap) | r30 final database (own check) |
| Starting utilization (plan's definition) | 44% base (at most 48 / 1.08 = 44.44%), 48% storage | 44.41% base; 64.2% storage (r28, r29) | floorplan check on r30's and r29's placed databases |
| Instances after scan (estimate) | about 48,000 (base), about 52,000 (storage) | 73,659 synthesized (17,521 flops), 53% over; storage 106,036 | r30 synthesis |
| Die area (outline set at RTL freeze) | <= 49,980 um2 | 49,979 um2 (223.56 um square) | r30 sign-off |
| Static IR drop per rail | <= 3% | 1.08% VDD (7.55 mV), 0.91% VSS (6.39 mV) | r30 sign-off |
| Global routing overflow | 0 | 0 | r30 global route |
| Detailed routing violations | 0 | 0 (first route 7 passes in 94 min, ECO route 7 passes in 91 min at 14 threads); sign-off routing, DRC and LVS pass | r30 route, ECO route and sign-off |
| Clock-pin slew at TT | <= 60 ps | 55.8 ps, no pin over | r30 sign-off |
| Port-register skew (plan) | <= 30 ps | 35.4 ps (seg), 68.4 ps (pw), 45.8 ps (hw), 6.6 ps (ahb) at SS on the final extraction (fails, listed); sign-off's own bound passes: 37.9 ps against 47.05 ps, 0 of 2,322 registers over | r30 final database (own check) and sign-off |
| Slew, capacitance, fanout (libraries) | 0.32 ns slew | no pin over at any corner, worst 0.287 ns at SS | r30 sign-off |
| Sign-off function group (lock, design, bench, coverage, mutants) | pass | pass for both revisions; one equivalent mutant survives (listed in the verification plan) | r28 sign-off |
| Placed databases of both revisions identical in outline, pins, macros and M7 groups | pass | pass | r28 |
| Full sign-off | SIGNOFF PASS | base **SIGNOFF PASS** (28 passed); storage not signed off (placed only) | r30 sign-off |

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
the RTL and on the synthesized netlist, the flow through placement with its
constraint and floorplan checks, the stream's refusal of a cell without LEF, the early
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
| SLVT share of instances | `scripts/slvt_share.py` | `tests/cases/slvt_share_bad.def` |
| Timing model holds the arcs from both reset pins to the outputs that they gate | `scripts/check_model_arcs.tcl` (run by `make views`) | `tests/cases/model_reset_arc_missing.lib` |
| Port-register skew and insertion delay | `scripts/port_skew.tcl` | `tests/cases/port_skew_bad.tcl` |
| Scan shift through every chain | `scripts/scan_shift.py` | `tests/cases/scan_shift_bad.tcl` |
| Hand-off LEF: M7 groups free of obstruction, pin sides and lane order | `scripts/check_lef.py` | `tests/cases/lef_*.lef` |
| Storage revision's placed database against the base's (outline, pins, macros, grid, M7 groups) | `scripts/compare_placed.py` | `tests/cases/compare_placed_bad.tcl` |
| Every cell of the final DEF has a LEF before the GDS is streamed | `flow/stream.py` | `tests/cases/stream_unknown_master.def` |

The port-register check reads the final extraction since commit `bfa9da9`
(before, the placement estimate). On run r30's final database the four-state
check on the netlist, the SLVT share (0.3%), the scan shift through all 16
chains (17,517 flops), the floorplan check (44.41% starting utilization
against 44.44%) and the LEF check passed. The port-register skew failed
(35.4 ps seg, 68.4 ps pw, 45.8 ps hw, 6.6 ps ahb at SS, against 30 ps); it is
listed in `signoff/pending` with its attempts. The four-state check had failed
on r28's and r29's netlists, where ABC folded two header splitter registers'
synchronous reset into logic that reads their own output (run xp28);
synthesis now keeps each synchronous reset as a library AND or OR cell right
ahead of its flop (`flow/reset_last.v`), and CI runs the check on the
synthesized netlist too. On the placed storage revision the floorplan check
fails on its starting utilization (64.56% in r30) and the comparison with the
base's placed database passes.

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
