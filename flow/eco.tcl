# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

set out $::env(FLOW_DIR)

read_db $out/6_route.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Extraction is read per corner, because one set of parasitics for both left fast-corner hold
# a few picoseconds off the sign-off figure.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out/6_route.spef
read_spef -corner slow $out/6_route.spef
read_spef -corner fast $out/6_route.spef

set ::env(STAGE) 6_route
source flow/report.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell that exists now keeps its place: only new and resized cells are legalized.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Hold repair stops with RSZ-0060 once its buffer budget is spent (r08: 18,882 buffers). What it
# inserted stands, the stage goes on, and the misses are left to the reports and sign-off.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10
if {[catch {repair_timing -hold -hold_margin 10} message]} {
    puts "eco: hold repair stopped: $message"
}

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets on a new, moved or resized cell lose their wires, so that the router draws them again
# from the new guides.
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $out/6_eco.drc.rpt \
    -droute_end_iter 10 \
    -verbose 1

write_db $out/6_eco.odb

extract_parasitics -ext_model_file $rules
write_spef $out/6_eco.spef
read_spef -corner slow $out/6_eco.spef
read_spef -corner fast $out/6_eco.spef
set ::env(STAGE) 6_eco
source flow/report.tcl
