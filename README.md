# Witten-RPA

Witten-RPA is the zero-copy receive page aligner of one 400G NIC port. It takes
TCP segments from the receive parser on a 512-bit stream, writes each header to
a side ring as a record and writes the payload into the flow's posted receive
buffer, split at every 4 KiB page, so that application data lands
page-aligned. It is one flat ASAP7 block, `witten_rpa`, at 1.0625 GHz
(0.941 ns) at SS, 0.63 V, 100 C, with 21 SRAM macros. This is the base
(web-offload) revision; the storage revision with NVMe/TCP PDU header split is
built later from the same floorplan.

![Base revision, run r08](doc/layout_final.png)

*Base revision, run r08 (final database, cells only): context banks along the north and south
edges, payload staging macros at the east edge with their 20 um pin channel,
header staging macro at the north-east corner, the M7 band over the middle
third.*

## Status

The design is **not signed off**. The RTL is frozen at commit `1b3f911`
(RTL freeze), and the outline was set from that RTL's synthesis for 44%
utilization by the plan's definition: a 218.70 um core and a 223.02 um die
(49,738 um2). Run r08 took it through every stage to a GDS with a first,
shortened routing pass, and the full sign-off run on it gave SIGNOFF FAIL
(18 checks passed), with every miss in [signoff/pending](signoff/pending). The open work is in
[runs/r08_first_full_pass.rst](runs/r08_first_full_pass.rst): clock gate
enables fed from `pw_ready` and `seg_valid`, routing overflow in one
horizontal funnel at the band's east edge, and hold buffers on scan links.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed setup WNS | 0.941 ns | -9.6 ps (TNS -30.6 ps) | r08 placement |
| Core clock at SS after the clock tree | WNS >= 0 | -123.7 ps (TNS -3.66 ns), at `pw_ready` to a clock gate enable | r08 clock tree |
| Sustained throughput, segments of 1,500 B or more | >= 535 Gb/s | 539 Gb/s | bench `workload` |
| First-beat-to-first-write latency, no backpressure | <= 18 cycles (design target 16) | 14 cycles | bench, all runs |
| Context update loop, placed setup slack | >= 100 ps kept for the storage revision | 224.5 ps | r08 placement |
| Boundary prediction, placed setup slack | >= 100 ps kept for the storage revision | 177.9 ps | r08 placement |
| Byte-enable mask, placed setup slack | >= 100 ps kept for the storage revision | 217.6 ps | r08 placement |
| SLVT share of instances | <= 28% | 0.0% | r08 final database |
| Starting utilization (plan's definition) | 44% base | 43.8% | r08 placement (floorplan check) |
| Instances after scan (estimate) | about 48,000 | 70,920 synthesized (17,452 flops), 48% over | r08 synthesis |
| Global routing overflow | 0 | 15,098 (M2 2,046, M4 7,636, M6 5,318) | r08 global route |
| Static IR drop per rail | <= 3% | not measured: sign-off `ir` needs the workload on the final netlist, which fails (see `signoff/pending`); flow estimate 4.32% VDD, 4.51% VSS | r08 sign-off, r05 estimate |
| Hold at the fast corner | >= 0 | -226 ps (3,633 of 37,459 endpoints) | r08 sign-off |
| Setup at SS, routed and extracted | >= 0 | -499 ps (3,097 of 37,467 endpoints) | r08 sign-off |
| Detailed routing violations | 0 | 26,106 after four iterations | r08 route |
| Sign-off function group (lock, design, bench, coverage, mutants) | pass | pass (coverage and mutants in CI from RTL freeze) | commit `000ee15` |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL, every miss in `signoff/pending` | r08 sign-off |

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
| Utilization, macros, pin sides and order, M7 band, chains | `scripts/check_floorplan.py` | `tests/cases/check_floorplan_bad.tcl` |
| SLVT share of instances | `scripts/slvt_share.py` | `tests/cases/slvt_share_bad.def` |
| Port-register skew and insertion delay | `scripts/port_skew.tcl` | `tests/cases/port_skew_bad.tcl` |
| Scan shift through every chain | `scripts/scan_shift.py` | `tests/cases/scan_shift_bad.tcl` |
| Hand-off LEF: band free of M7, pin sides and lane order | `scripts/check_lef.py` | `tests/cases/lef_*.lef` |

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
