# Witten-RPA

Witten-RPA is the zero-copy receive page aligner of one 400G NIC port. It takes
TCP segments from the receive parser on a 512-bit stream, writes each header to
a side ring as a record and writes the payload into the flow's posted receive
buffer, split at every 4 KiB page, so that application data lands
page-aligned. It is one flat ASAP7 block, `witten_rpa`, at 1.0625 GHz
(0.941 ns) at SS, 0.63 V, 100 C, with 21 SRAM macros. This is the base
(web-offload) revision; the storage revision with NVMe/TCP PDU header split is
built as an ECO of it in the same floorplan.

![Base revision, run r12 final database](doc/layout.png)

*Base revision, run r12 final database (cells only, drawn by `flow/image.py`
from the final DEF): context banks along the north and south edges, payload
staging macros at the east edge with their pin channel, header staging macro
at the north-east corner, and the six reserved M7 track groups hatched.*

## Status

The design is **not signed off**. Run r12 routed the base for the first time
since the M7 track groups replaced the band: detailed routing converged to no
violations after nine iterations, and its sign-off (a working run on the
routed database of r11's RTL and clock tree, not the recorded clean-checkout
run) passed routing, DRC, LVS and the static IR drop (1.51% on VDD, 1.02% on
VSS) with 20 checks in all. It leaves timing open: setup -281.5 ps at SS in
the output registers' push path, hold -17.4 ps at FF, port-register skew
129.9 ps, clock slew 264.4 ps at TT on the AHB tree, and slew and unbuffered
scan outputs in the electrical check. The ECO stage repaired setup and hold
but lost the existing wiring in its router and was left out. Every open item
stands in [signoff/pending](signoff/pending) with its figure and cause; see
[runs/r12_tree_and_routing.rst](runs/r12_tree_and_routing.rst).

The clock tree is now balanced by delay buffers that a branch gives back when
late, every AHB register has a leaf buffer, and the late east subtree's
single-load buffer is bypassed (commit `ae01576`). The output registers' push
data select and the held count are registered (commits `04fa3c1` and
`82074a6`); run r13 built the first of these to the tree stage (WNS -94.7 ps,
351 endpoints over, against r11's -96.2 ps and 816). Neither is routed yet.

The storage revision (NVMe/TCP PDU header split) exists as
`eco/storage.patch`, with its specification, reference model and bench runs,
all ten of which pass on the current RTL (539.1 Gb/s, first writes within 14
to 18 cycles). It is not signed off: it synthesizes to 110,121 cells (+51.7%
where 8% was planned) and its PDU header walk misses setup by 3.13 ns on the
synthesized netlist. Those misses are listed in `signoff/pending` under
`witten_rpa-storage`. No release has been declared.

The table gives every target with its latest measured figure and the run
that made it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed setup WNS | 0.941 ns | -2.6 ps (TNS -0.10 ns); pw\_ outputs -1.4 ps, seg\_ input +65.2 ps | r13 placement |
| Core clock at SS after the clock tree | WNS >= 0 | -94.7 ps (TNS -6.15 ns, 351 endpoints), hold +4.9 ps, 4,623 hold buffers | r13 clock tree |
| Setup at SS, routed and extracted | >= 0 | -281.5 ps (1,764 of 38,772 endpoints); pw\_ outputs -102.1 ps; -45.6 ps at TT | r12 sign-off |
| Hold at the fast corner | >= 0 | -17.4 ps (85 of 38,765 endpoints), ECO hold buffers not in the database | r12 sign-off |
| Sustained throughput, segments of 1,500 B or more | >= 535 Gb/s | 539 Gb/s | bench `workload`, function group at `82074a6` |
| First-beat-to-first-write latency, no backpressure | <= 18 cycles (design target 16) | 14 cycles | bench, all runs, function group at `82074a6` |
| Context update loop, setup slack | >= 100 ps kept for the storage revision | 248.0 ps placed, 224.3 ps after the tree; 92.0 ps routed (r11's RTL) | r13 placement and tree; r12 route |
| Boundary prediction, setup slack | >= 100 ps kept for the storage revision | 178.3 ps placed, 160.4 ps after the tree; 138.8 ps routed | r13 placement and tree; r12 route |
| Byte-enable mask, setup slack | >= 100 ps kept for the storage revision | 209.4 ps placed, 145.3 ps after the tree; 233.8 ps routed | r13 placement and tree; r12 route |
| SLVT share of instances | <= 28% | 0.0% | r12 final database (own check) |
| Starting utilization (plan's definition) | 44% base | 44.0% | floorplan check on the CI placement of `c37e9f2` |
| Instances after scan (estimate) | about 48,000 | 72,663 synthesized (17,456 flops), 51% over | synthesis at `04fa3c1` |
| Die area (outline set at RTL freeze) | <= 49,980 um2 | 49,979 um2 (223.56 um square) | r10 floorplan |
| Static IR drop per rail | <= 3% | 1.51% VDD (10.6 mV), 1.02% VSS | r12 sign-off |
| Global routing overflow | 0 | 0 (thirty congestion iterations and repair) | r12 global route |
| Detailed routing violations | 0 | 0 after nine iterations (88 minutes); sign-off routing, DRC and LVS pass | r12 route and sign-off |
| Register clock arrivals at SS | insertion <= 420 ps, 10th to 90th percentile <= 40 ps | median 366.5 ps, max 409.9 ps, 29.8 ps | r13 clock tree |
| Clock-pin slew at TT | <= 60 ps | 264.4 ps at an AHB register, 78 pins over (r11's tree); 114 pins over in the r13 tree | r12 sign-off; r13 clock tree |
| Port-register skew (plan) | <= 30 ps | 51.1 ps (seg), 114.7 ps (pw), 27.9 ps (hw), 37.9 ps (ahb) at SS; sign-off's 5% bound: 129.9 ps | r12 final database (own check) and sign-off |
| Sign-off function group (lock, design, bench, coverage, mutants) | pass | pass | commit `82074a6` |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL (20 passed; open slack, clocks, electrical), every open miss in `signoff/pending` | r12 sign-off (working run) |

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

On run r12's final database the scan shift passed through all 16 chains
(17,452 flops), the floorplan check and the SLVT share (0.0%) passed, and the
port-register skew check failed (114.7 ps on the pw\_ registers). The
four-state check and the LEF check were last run on r09's final database and
the CI placement.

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
