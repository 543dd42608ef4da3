# ============================================================================
# check_floorplan_bad.tcl : placed design with planted floorplan faults
# ============================================================================

set out $::env(FLOW_DIR)
read_db $out/3_place.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# A context bank turned so that its pins face away from its partner
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { set bank $inst; break }
}
set turned [dict get {R0 MY MY R0 MX R180 R180 MX} [$bank getOrient]]
$bank setPlacementStatus PLACED
$bank setLocationOrient $turned
$bank setPlacementStatus FIRM

# A segment input pin on the east edge
set pin  [lindex [[$block findBTerm seg_valid] getBPins] 0]
set box  [lindex [$pin getBoxes] 0]
set die  [$block getDieArea]
set size [expr {[$box xMax] - [$box xMin]}]
lassign [list [$box yMin] [$box yMax]] y0 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin [$tech findLayer M4] [expr {[$die xMax] - $size}] $y0 [$die xMax] $y1

# M7 groups of 195 tracks, as the floorplan derives them
set m7     [$tech findLayer M7]
set core   [$block getCoreArea]
set pitch  [expr {round(0.064 * $dbu)}]
set offset [expr {round(0.016 * $dbu)}]
proc group_edges {number} {
    upvar die die pitch pitch offset offset
    set centre [expr {(2 * $number - 1) * [$die dx] / 12.0}]
    set first  [expr {round(($centre - $offset) / double($pitch)) - 97}]
    return [list [expr {$offset + $pitch * $first - $pitch / 2}] \
                 [expr {$offset + $pitch * ($first + 194) + $pitch / 2}]]
}

# An M7 strap down the middle of group 3
lassign [group_edges 3] x0 x1
set mid   [expr {($x0 + $x1) / 2}]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $m7 $mid [$core yMin] [expr {$mid + 544}] [$core yMax] STRIPE

# Group 2's blockage 1 um east of its place
lassign [group_edges 2] x0 x1
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && abs([$box xMin] - $x0) <= $dbu / 10} {
        set bottom [$box yMin]
        set top    [$box yMax]
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $m7 [expr {$x0 + $dbu}] $bottom [expr {$x1 + $dbu}] $top
    }
}

# The VDD M7 strap west of group 5 removed
lassign [group_edges 5] x0 x1
set nearest {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box xMax] > $x0} continue
        if {$nearest eq {} || [$box xMax] > [$nearest xMax]} { set nearest $box }
    }
}
odb::dbSBox_destroy $nearest

# A standard cell dropped beside a macro, inside its halo
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isBlock]} { set cell $inst; break }
}
set macro [$bank getBBox]
$cell setLocation [expr {[$macro xMax] + round(0.5 * $dbu)}] [$macro yMin]

write_db $out/check_floorplan_bad.odb
