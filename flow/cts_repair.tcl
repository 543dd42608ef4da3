# ============================================================================
# cts_repair.tcl : timing repair against the built clock tree
# ============================================================================

set out $::env(FLOW_DIR)

read_db $out/4_1_tree.odb
source flow/platform.tcl

# Port budgets count from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Relinked chains can leave long scan links, so slew and load are repaired ahead of timing.
repair_design -slew_margin 20 -cap_margin 20

# The gate copies share the scan enable net that placement buffered for one gate. scan_en is
# constant in both modes' case analysis, so it is lifted for one pass that buffers the net again.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Clock gate enables lose the gated branch (about 200 ps after r08's tree), and 2,597 endpoints
# missed before repair. Setup repair is bounded so that the stage ends, and hold is repaired
# after it at the fast corner with 5 ps of margin.
repair_timing -setup -repair_tns 30 -max_passes 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
write_db $out/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
source flow/report.tcl
report_design_area
