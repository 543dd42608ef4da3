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
# a few picoseconds off the sign-off figure. The placement estimate goes first, so that nets which
# the repair changes are estimated as placed. Without it they were timed as wires of no length
# (EST-0027), and in r28 the route took back 34.5 ps of the repaired setup and 14.7 ps of hold.
estimate_parasitics -placement
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $out/6_route.spef
read_spef -corner slow $out/6_route.spef
read_spef -corner fast $out/6_route.spef

set ::env(STAGE) 6_route
source flow/report.tcl

# ----------------------------------------------------------------------------
# Cells and connections before the ECO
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

global_route -start_incremental

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold repair stops with RSZ-0060 once its buffer budget is spent (r08: 18,882 buffers). What it
# inserted stands, the stage goes on, and the misses are left to the reports and sign-off.
repair_design -slew_margin 10 -cap_margin 10
# The new routes differ from the old ones, and on r20's database they took up to 20 ps from the
# repaired paths (run eco20b), so setup is repaired with 30 ps to spare.
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10
if {[catch {repair_timing -hold -hold_margin 10} message]} {
    puts "eco: hold repair stopped: $message"
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only cells that kept their master and place are locked. A resized cell that stayed locked kept
# its place at its new width and overlapped its neighbour by a site or more (23 overlaps on r23's
# database, run eco26-repair), and the router then left M1 shorts between the two cells' pins.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
# An illegal placement stops the stage here, before any wire is destroyed (DPL-0033).
check_placement -verbose

# Nets on a new, moved or resized cell lose their wires, so that the router draws them again
# from the new guides. So do nets whose pins changed on cells that stayed, because after pin
# swaps, gate cloning or buffer removal their wires still end on pins of other nets.
set touched [dict create]
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed_cells $name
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
puts "eco: [dict size $touched] nets changed, [llength $changed_cells] cells new, moved or resized"

# Changed cells, for the run record
set listing [open $out/6_eco_repair.cells w]
puts $listing [join $changed_cells \n]
close $listing

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The incremental global route can end with overflow here (GRT-0116 after 101 hold buffers),
# which would stop the stage. Only the nets routed again follow its guides, so the overflow is
# left to the detailed router.
global_route -end_incremental -allow_congestion

# The detailed router runs in a process of its own (flow/eco_route.tcl) and routes the whole
# block again on these guides.
write_db $out/6_eco_repair.odb
