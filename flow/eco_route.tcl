# ============================================================================
# eco_route.tcl : detailed routing after the timing ECO
# ============================================================================

set out $::env(FLOW_DIR)

read_db $out/6_eco_repair.odb
source flow/platform.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# As in the route stage, the router iterates until no violation is left.
detailed_route \
    -output_drc $out/6_eco.drc.rpt \
    -verbose 1

write_db $out/6_eco.odb

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/func.sdc

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out/6_eco.spef
read_spef -corner slow $out/6_eco.spef
read_spef -corner fast $out/6_eco.spef
source flow/report.tcl
