# ============================================================================
# groute.tcl : global routing and repair on routed parasitics
# ============================================================================

set out $::env(FLOW_DIR)

read_db $out/4_cts.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Signals and clocks on M2 to M7, and the M7 groups are obstructions in the database.
set_routing_layers -signal M2-M7 -clock M4-M7
# The low layers keep more room for the detailed router at the pins. Above M3 most overflow came
# from the macro channel mouths, where the flat 0.25 left too few tracks (run r06).
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
# Detailed routing starts only from a global route with no overflow. With the M7 track groups
# five congestion iterations left 47 (r10) and thirty cleared it after seventeen (r10 global route
# experiment), where r08's band floorplan had not ended thirty in 50 minutes.
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $out/5_groute.congestion.rpt
write_db $out/5_groute.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
source flow/report.tcl
report_design_area
