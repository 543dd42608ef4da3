# Witten-RPA

Witten-RPA is the zero-copy receive page aligner of one 400G NIC port. It takes
TCP segments from the receive parser on a 512-bit stream, writes each header to
a side ring as a record and writes the payload into the flow's posted receive
buffer, split at every 4 KiB page, so that application data lands
page-aligned. It is one flat ASAP7 block, `witten_rpa`, at 1.0625 GHz
(0.941 ns) at SS, 0.63 V, 100 C, with 21 SRAM macros. This is the base
(web-offload) revision; the storage revision with NVMe/TCP PDU header split is
built later from the same floorplan.

![Base revision, run r09](doc/layout_final.png)

*Base revision, run r09 (final database, cells only): context banks along the north and south
edges, payload staging macros at the east edge with their 20 um pin channel,
header staging macro at the north-east corner, the M7 band over the middle
third.*

## Status

The design is **not signed off**. The RTL is frozen at commit `98f5b83`
(RTL freeze), and the outline was set from that RTL's synthesis for 44%
utilization by the plan's definition: a 219.24 um core and a 223.56 um die
(49,979 um2). Run r09 took it through every stage to a GDS, with a routing
pass of two iterations, and the full sign-off run on it
(`make signoff RECORD=1` in a clean checkout) gave SIGNOFF FAIL with 17
checks passed. Of the failed checks, gatesim, rtl, power and record failed
only because their rows from r08 in [signoff/pending](signoff/pending) had
nothing left under them, and those rows are removed. Routing, ir, drc, lvs,
slack, clocks and electrical stand open there with their figures. The lock
check was not applicable in that checkout, which has no lock folder beside
it, and passed in the function-group run of the RTL freeze commit.
The open work is in [runs/r09_routing_and_closure.rst](runs/r09_routing_and_closure.rst):
setup and hold after the clock tree, where gated branches (now copied per 32
registers) still arrive unevenly, the IR drop, the unfinished routing pass,
and the ECO stage, which is written and tested but not yet in the sign-off
path.

The table gives every target with its measured figure and the run that made it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed setup WNS | 0.941 ns | -47.1 ps (TNS -1.98 ns), at `pw_ready` to the output register's load select | r09 placement |
| Core clock at SS after the clock tree | WNS >= 0 | -218.7 ps (TNS -363.7 ns), at a wait-entry gate enable; 5,433 hold buffers | r09 clock tree |
| Setup at SS, routed and extracted | >= 0 | -370.5 ps (3,797 of 38,065 endpoints) | r09 sign-off |
| Hold at the fast corner | >= 0 | -44.8 ps (434 of 38,057 endpoints); -40.7 ps at SS | r09 sign-off |
| Sustained throughput, segments of 1,500 B or more | >= 535 Gb/s | 539 Gb/s | bench `workload`, r09 sign-off |
| First-beat-to-first-write latency, no backpressure | <= 18 cycles (design target 16) | 14 cycles | bench, all runs, r09 sign-off |
| Context update loop, placed setup slack | >= 100 ps kept for the storage revision | 218.9 ps | r09 placement |
| Boundary prediction, placed setup slack | >= 100 ps kept for the storage revision | 200.8 ps | r09 placement |
| Byte-enable mask, placed setup slack | >= 100 ps kept for the storage revision | 227.8 ps | r09 placement |
| SLVT share of instances | <= 28% | 0.0% | r09 final database |
| Starting utilization (plan's definition) | 44% base | 43.7% | r09 placement (floorplan check) |
| Instances after scan (estimate) | about 48,000 | 71,310 synthesized (17,453 flops), 49% over | r09 synthesis |
| Static IR drop per rail | <= 3% | 15.1% VSS, 7.3% VDD (worst at the band's centre line in the bank rows) | r09 sign-off |
| Global routing overflow | 0 | 860 (M2 155, M4 418, M6 262) | r09 global route |
| Detailed routing violations | 0 | 9,514 after two iterations | r09 route |
| Sign-off function group (lock, design, bench, coverage, mutants) | pass | pass (coverage and mutants in CI from RTL freeze) | commit `98f5b83` |
| Port-register skew (plan) | <= 30 ps | 150.7 ps (pw), 106.8 ps (hw), 101.9 ps (seg), 44.6 ps (ahb) at SS | r09 final database (own check) |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL (17 passed), every open miss in `signoff/pending` | r09 sign-off |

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
| `make eco` | timing and hold ECO on the routed database with incremental routing (not yet in the sign-off path) |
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

On run r09's final database the four-state check, the SLVT share and the
LEF check passed. The port-register skew check failed (see the table), the
floorplan check failed on the final database's starting utilization and on
its chain walk through hold buffers, and the scan shift step failed on a
chain list whose columns the tree stage wrote differently; these three are
listed in `signoff/pending` with their figures.

The constraints set no slew limit on clock paths, so no clock-slew script is
needed.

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
