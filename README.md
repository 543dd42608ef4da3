# Witten-RPA

Witten-RPA is the zero-copy receive page aligner of one 400G NIC port. It takes
TCP segments from the receive parser on a 512-bit stream, writes each header to
a side ring as a record and writes the payload into the flow's posted receive
buffer, split at every 4 KiB page, so that application data lands
page-aligned. It is one flat ASAP7 block, `witten_rpa`, at 1.0625 GHz
(0.941 ns) at SS, 0.63 V, 100 C, with 21 SRAM macros. This is the base
(web-offload) revision; the storage revision with NVMe/TCP PDU header split is
built as an ECO of it in the same floorplan.

![Base revision, run r33 final database](doc/layout.png)

*Base revision, run r33 final database (cells only, drawn by `flow/image.py`
from the final DEF): context banks along the north and south edges, payload
staging macros near the east edge with their pin channel and the output
stage's strip beside the pw\_ pins, header staging macro at the north-east
corner, and the six reserved M7 track groups hatched.*

## Status

The base revision's present RTL is **signed off** by recorded run r33,
`make signoff RECORD=1 THREADS=14 STORAGE_THREADS=1` in a clean clone of
`a5fe0c1`, run once from an empty build folder: SIGNOFF PASS with 28 checks
passed, setup +5.0 ps at SS and hold +1.5 ps at FF at every corner and mode,
after a threshold swap of 501 cells on the first route's database. The record
is [runs/r33_recorded_signoff.rst](runs/r33_recorded_signoff.rst). Run r32
([record](runs/r32_recorded_signoff.rst)), resumed at the same commit, gave
the same final database byte for byte. The storage revision is **not signed
off**, and no release has been declared.

The project's own misses on the base stand in
[signoff/pending](signoff/pending) with their attempts: the port-register
skew against the plan's 30 ps, and the 100 ps setup margin that the plan keeps
on the context update loop for the storage revision (+87.8 ps placed,
+36.4 ps at global route, +23.7 ps final in r33).

The ECO repair and its whole-block route (`make eco`: `flow/eco.tcl` and
`flow/eco_route.tcl`) are no longer part of the flow or CI, because the
threshold swap closes setup on the first route's database without them.
They stay in the tree and last ran in recorded run r30, at commit `3d7d0df`,
where `make signoff` ran them. At the head, `make eco` builds them and
`make eco-vt VT_SOURCE=6_eco` puts them ahead of the swap.

The storage revision (NVMe/TCP PDU header split) is `eco/storage.patch`,
with its specification, reference model and bench. In run r36 (commit
`bf408d1`, [record](runs/r34_r36_storage_hold.rst)) it synthesized to
107,272 cells and was placed in the base floorplan with -668.6 ps of setup
at SS. Its function checks pass: lock, design, the bench (16 items, latency
14 to 18 cycles, 539.1 Gb/s), coverage and mutants (r36's storage
sign-off). The revision is not taken into the tree and
routing, because it does not fit the base's outline at its present size
(64.90% starting utilization against 48% in r36): smaller structures that
keep the function of the specification's section 11 reach about 60.4% (run
s27), so 48% needs a decision on the requirement. It therefore has no routed
sign-off, final netlist or views. Its placement and slack misses stand in
[signoff/pending](signoff/pending) with their figures and causes.

The table gives every target with its latest measured figure and the run
that made it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed setup WNS | 0.941 ns | +18.7 ps (TNS 0), hold +2.5 ps | r33 placement |
| Core clock at SS after the clock tree | WNS >= 0 | +0.6 ps (TNS 0), hold +4.7 ps | r33 clock tree repair |
| Setup at SS, routed and extracted | >= 0 | +5.0 ps at SS, every corner and both modes met; first route -44.4 ps, threshold swap of 501 cells +12.3 ps in the flow | r33 sign-off |
| Hold at every corner | >= 0 | +1.5 ps at FF, every corner and both modes met | r33 sign-off |
| Sustained throughput, segments of 1,500 B or more | >= 535 Gb/s | 539 Gb/s base, 539.1 Gb/s storage; no input cycle lost behind the full-rate pairs of `pdu_s1_hold` at lanes 57 to 63 | bench `workload`, r33 sign-off (base); r36 storage sign-off (storage) |
| First-beat-to-first-write latency, no backpressure | <= 18 cycles (design target 16) | 14 cycles base, 14 to 18 storage | bench, all runs; r33 sign-off (base), r36 storage sign-off (storage) |
| Context update loop, setup slack | >= 100 ps kept for the storage revision | +87.8 ps placed, +36.4 ps at global route, +23.7 ps final | r33 placement, global route and final report |
| Boundary prediction, setup slack | >= 100 ps kept for the storage revision | +364.3 ps placed, +266.4 ps final | r33 placement and final report |
| Byte-enable mask, setup slack | >= 100 ps kept for the storage revision | +290.1 ps placed, +191.0 ps final | r33 placement and final report |
| SLVT share of instances | <= 28% | 0.4% (353 SLVT cells from the swap) | r33 final database (own check) |
| Starting utilization (plan's definition) | 44% base (at most 48 / 1.08 = 44.44%), 48% storage | 44.42% base; 64.90% storage (fails, listed) | floorplan check on r33's (base) and r36's (storage) placed databases |
| Instances after scan (estimate) | about 48,000 (base), about 52,000 (storage) | 73,666 synthesized (17,521 flops), 53% over; storage 107,272 (r36) | r33 and r36 synthesis |
| Die area (outline set at RTL freeze) | <= 49,980 um2 | 49,979 um2 (223.56 um square) | r33 sign-off |
| Static IR drop per rail | <= 3% | 1.10% on VDD (7.72 mV), 0.92% on VSS | r33 sign-off |
| Global routing overflow | 0 | 0 | r33 global route |
| Detailed routing violations | 0 | 0 (first route, 6 passes at 14 threads); sign-off routing, DRC and LVS pass | r33 route and sign-off |
| Clock-pin slew at TT | <= 60 ps | 49.4 ps | r33 sign-off |
| Port-register skew (plan) | <= 30 ps | 28.2 ps (seg), 43.4 ps (pw), 30.0 ps (hw), 5.7 ps (ahb) at SS (pw and hw fail, listed); sign-off's own bound passes (22.7 ps against 47.05 ps) | r33 final database (own check); r33 sign-off |
| Slew, capacitance, fanout (libraries) | 0.32 ns slew | no pin over at any corner | r33 sign-off |
| Sign-off function group (lock, design, bench, coverage, mutants) | pass | pass for both revisions; in the base two equivalent mutants survive (the fit test's bit 0 and the response load), in the storage revision the response load and two more (listed in the verification plan) | r33 sign-off (base), r36 storage sign-off |
| Placed databases of both revisions identical in outline, pins, macros and M7 groups | pass | pass | r36 (own check) |
| Full sign-off | SIGNOFF PASS | base **SIGNOFF PASS** (28 passed); storage SIGNOFF FAIL (placed only) | r33 sign-off (base), r36 storage sign-off |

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
miss); `make signoff` runs it. CI took 70 minutes (4,180 s) on the landing of
commit `4721da9`, against an aim of 20 minutes; the storage revision's global
placement at 98.6% of the free area is most of it.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing |
| `make place` | synthesis, floorplan, scan swap and stitch, placement |
| `make cts`, `make groute`, `make route`, `make final` | later stages, each from the previous checkpoint |
| `make eco-vt` | threshold swap on the first route's database (`flow/eco_vt.tcl`, reading an extraction that `flow/extract.tcl` writes in a session of its own, since extracting drops the database's wire patches): cells of setup paths under 10 ps of slack at SS take the faster threshold of the same footprint (RVT to LVT, LVT to SLVT), clock-network cells excepted, and a swap that breaks hold at FF is undone; no cell moves and no wire changes. The final stage reads its database (`FINAL_SOURCE=6_route` leaves the swap out) |
| `make eco` | outside the flow: timing and hold repair on the routed database's extraction (`flow/eco.tcl`), then the whole block routed again from its guides (`flow/eco_route.tcl`); `make eco-vt VT_SOURCE=6_eco` swaps on its database; last run in r30 at `3d7d0df` |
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
| Port-register skew and insertion delay | `scripts/port_skew.tcl` | `tests/cases/port_skew_bad.tcl` (writes a database with one AHB input register clocked late) |
| Scan shift through every chain | `scripts/scan_shift.py` | `tests/cases/scan_shift_bad.tcl` |
| Hand-off LEF: M7 groups free of obstruction, pin sides and lane order | `scripts/check_lef.py` | `tests/cases/lef_*.lef` |
| Storage revision's placed database against the base's (outline, pins, macros, grid, M7 groups) | `scripts/compare_placed.py` | `tests/cases/compare_placed_bad.tcl` |
| Every cell of the final DEF has a LEF before the GDS is streamed | `flow/stream.py` | `tests/cases/stream_unknown_master.def` |

The port-register check reads the final extraction. On run r33's final
database the four-state check on the netlist, the SLVT share, the scan shift
through all 16 chains, the floorplan check and the LEF check passed, and the
port-register skew failed (28.2 ps seg, 43.4 ps pw, 30.0 ps hw, 5.7 ps ahb at
SS, against 30 ps), a listed miss. Synthesis keeps each synchronous reset as a library AND or OR cell
right ahead of its flop (`flow/reset_last.v`), so that the four-state check
passes on the netlist, and CI runs that check on the synthesized netlist too.
On the placed storage revision the floorplan check fails on its starting
utilization (64.42% in r33) and the comparison with the base's placed
database passes (r33).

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
