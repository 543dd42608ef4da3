# ============================================================================
# eco.tcl : timing repair on the routed database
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

set block [ord::get_db_block]

# Every cell that exists now keeps its place: only new and resized cells are legalized.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Pins of every net
proc net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] { lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }
    foreach pin [$net getBTerms] { lappend pins [$pin getName] }
    return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set connections [$net getName] [net_pins $net] }
}

# Hold repair stops with RSZ-0060 once its buffer budget is spent (r08: 18,882 buffers). What it
# inserted stands, the stage goes on, and the misses are left to the reports and sign-off.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# The new routes differ from the old ones, and on r20's database they took up to 20 ps from the
# repaired paths (run eco20b), so setup is repaired with 25 ps to spare.
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 10
if {[catch {repair_timing -hold -hold_margin 10} message]} {
    puts "eco: hold repair stopped: $message"
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets on a new, moved or resized cell lose their wires, so that the router draws them again
# from the new guides. So do nets whose pins changed on cells that stayed, because after pin
# swaps, gate cloning or buffer removal their wires still end on pins of other nets.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
puts "eco: [dict size $touched] nets changed"

# With the untouched wires kept, the router held 38.6 GB a quarter of the way through its first
# iteration on r19's database (run eco20), and 42.8 GB on r18's with the timing graph beside it
# (run eco18), where the whole block routed from guides peaks near 34 GB. Every signal wire is
# therefore destroyed, and the router draws the block again from the guides.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The incremental global route can end with overflow here (GRT-0116 after 101 hold buffers),
# which would stop the stage. Only the nets routed again follow its guides, so the overflow is
# left to the detailed router.
global_route -end_incremental -allow_congestion

# The detailed router runs in a process of its own (flow/eco_route.tcl). In this one, with the
# timing graph and both corners' parasitics loaded beside it, it held 42.8 GB in its first
# iteration on r18's database and was stopped (run eco18), where a plain route peaks near 34 GB.
write_db $out/6_eco_repair.odb
