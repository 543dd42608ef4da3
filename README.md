# Witten-RPA

Witten-RPA is the zero-copy receive page aligner of one 400G NIC port. It takes
TCP segments from the receive parser on a 512-bit stream, writes each header to
a side ring as a record and writes the payload into the flow's posted receive
buffer, split at every 4 KiB page, so that application data lands
page-aligned. It is one flat ASAP7 block, `witten_rpa`, at 1.0625 GHz
(0.941 ns) at SS, 0.63 V, 100 C, with 21 SRAM macros. This is the base
(web-offload) revision; the storage revision with NVMe/TCP PDU header split is
built as an ECO of it in the same floorplan.

![Base revision, run r11 placement](doc/layout.png)

*Base revision, run r11 placement (cells only, made by `make image`): context
banks along the north and south edges, payload staging macros at the east
edge with their pin channel, header staging macro at the north-east corner,
and the six reserved M7 track groups hatched. No final database of this
floorplan exists yet.*

## Status

The design is **not signed off**, and no run since r09 has been routed. The
last full sign-off is run r09's (`make signoff RECORD=1` in a clean checkout,
SIGNOFF FAIL with 17 checks passed), and every miss it left stands in
[signoff/pending](signoff/pending) with its figure, its cause and what has
changed since.

Run r10 ([runs/r10_closure.rst](runs/r10_closure.rst)) changed the design
class by class and judged each change before routing:

- the output stage got a true skid entry, so `pw_ready` loads six flops
  instead of 641 load selects;
- the single M7 band gave way to six full-height track groups of 195
  tracks, and M8 and M9 to 2 um straps every 10 um per net, after the drop
  had been split by measurement (the band's sideways M6 path took 2.6%);
- clock gates are copied per 20 registers within 30 um and drive them
  directly, and the tree is balanced at the slow corner;
- output ports are buffered, the shift-mode crossings are bounded to the
  shift period, and the ECO stage is in the path between routing and fill.

The r10 working run reached global routing with 47 overflow (r09: 860) and
WNS -132.8 ps after the tree (r09: -218.7 ps). Detailed routing was not
started, because the flow starts it only from a global route with no
overflow and a tree-stage WNS within 5% of the period. Its worst paths, at
the output registers' clock gates, are changed in the RTL at commits
`3d85b1b` and `2a3551b`, and global routing now takes thirty congestion
iterations, which cleared the overflow on the r10 tree database. Run r11
built that RTL: its placement read WNS -12.7 ps, and its tree stage found
the next gate enables of the staging buffer (the pairing register's) and a
balancing that moves gates up the tree and so reloads its upper nets; see
the record for the figures.

The storage revision (NVMe/TCP PDU header split) exists as
`eco/storage.patch`, with its specification, reference model and bench
runs. It is not signed off either: it synthesizes to 108,784 cells (+49.5%
where 8% was planned), misses setup by 3.65 ns at placement in the base's
outline, and four of its ten bench runs fail their latency check. Those
misses are listed in `signoff/pending` under `witten_rpa-storage`.

The table gives every target with its latest measured figure and the run
that made it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed setup WNS | 0.941 ns | -12.7 ps (TNS -0.07 ns); `pw_ready` +102.9 ps, pw\_ outputs -0.9 ps | r11 placement |
| Core clock at SS after the clock tree | WNS >= 0 | -96.2 ps (TNS -17.43 ns), hold +3.7 ps, 4,330 hold buffers; r10: -132.8 ps | r11 clock tree |
| Setup at SS, routed and extracted | >= 0 | -370.5 ps (3,797 of 38,065 endpoints) | r09 sign-off |
| Hold at the fast corner | >= 0 | -44.8 ps (434 of 38,057 endpoints); -40.7 ps at SS | r09 sign-off |
| Sustained throughput, segments of 1,500 B or more | >= 535 Gb/s | 539 Gb/s | bench `workload`, function group at `3d85b1b` |
| First-beat-to-first-write latency, no backpressure | <= 18 cycles (design target 16) | 14 cycles | bench, all runs, function group at `3d85b1b` |
| Context update loop, setup slack | >= 100 ps kept for the storage revision | 257.3 ps placed, 227.3 ps after the tree | r10 placement and tree |
| Boundary prediction, setup slack | >= 100 ps kept for the storage revision | 155.1 ps placed, 144.5 ps after the tree | r10 placement and tree |
| Byte-enable mask, setup slack | >= 100 ps kept for the storage revision | 271.6 ps placed, 230.8 ps after the tree | r10 placement and tree |
| SLVT share of instances | <= 28% | 0.0% | r09 final database |
| Starting utilization (plan's definition) | 44% base | 44.0% | floorplan check on the CI placement of `c37e9f2` |
| Instances after scan (estimate) | about 48,000 | 72,613 synthesized (17,456 flops), 51% over | synthesis at `3d85b1b` |
| Die area (outline set at RTL freeze) | <= 49,980 um2 | 49,979 um2 (223.56 um square) | r10 floorplan |
| Static IR drop per rail | <= 3% | 15.1% VSS, 7.3% VDD (band grid); the r10 grid is not yet judged by sign-off | r09 sign-off |
| Global routing overflow | 0 | 0 with thirty congestion iterations (1,289,015 um of wire); 47 with five in r10 | r11 global route |
| Detailed routing violations | 0 | 9,514 after two iterations | r09 route |
| Register clock arrivals at SS | insertion <= 420 ps, 10th to 90th percentile <= 40 ps | median 375.8 ps, 21.7 ps | r10 clock tree |
| Clock-pin slew at TT | <= 60 ps | 111.9 ps, 108 tree and delay buffer inputs over | r10 clock tree |
| Port-register skew (plan) | <= 30 ps | 54.0 ps (seg), 48.2 ps (pw), 27.8 ps (hw), 35.4 ps (ahb) at SS | r10 clock tree (own check) |
| Sign-off function group (lock, design, bench, coverage, mutants) | pass | pass | commit `3d85b1b` |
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
| `make eco` | timing and hold ECO on the routed database with incremental routing; the final stage reads its database |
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

On run r09's final database the four-state check, the SLVT share and the
LEF check passed, and the port-register skew check failed. The floorplan
check now measures starting utilization on the placed database and follows
each chain through hold buffers; on r09's final database those items pass.
No final database has been built since, so the port-register skew, scan
shift and floorplan rows in `signoff/pending` keep r09's figures with the
later stage figures beside them.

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
