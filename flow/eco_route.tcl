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

# Every wire is routed again from the guides. Routes of the changed nets alone, with the other
# wires held as fixed metal, kept 1 to 7 violations beside held wires for 40 to 60 passes and once
# crashed writing the result (runs r27 and eco27c). The whole route had not converged on r23's
# repaired database either, but that placement had overlapping cells, which the repair stage now
# refuses (check_placement), and on a legal repair (run eco20b) it reached zero.
set wires 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "eco route: $wires wires removed, guides kept"

# The first route converged in seven passes and eco20b in 28. A residue that 20 passes leave is
# written out and left to sign-off, because a stubborn pass took up to six minutes (run r23).
detailed_route \
    -output_drc $out/6_eco.drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter 20 \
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
