# ============================================================================
# compare_placed_bad.tcl : base placed design with planted floorplan changes
# ============================================================================

read_db $::env(BASE_PLACED)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Die 1 um wider
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $dbu}] [$die yMax]]

# A payload staging macro 1 um north of its place
foreach inst [$block getInsts] {
    if {[string match {u_staging_buffer.g_macro*} [$inst getName]]} { set macro $inst; break }
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + $dbu}]
$macro setPlacementStatus FIRM

# Two payload data pins of lane 0 swapped on the east edge
set first  [lindex [[$block findBTerm {pw_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {pw_data[1]}] getBPins] 0]
set first_box  [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shapes {}
foreach box [list $first_box $second_box] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first  {*}[lindex $shapes 1]
odb::dbBox_create $second {*}[lindex $shapes 0]

# A VDD strap on M7 down the middle of group 4 (124.144 to 136.624 um)
set m7    [$tech findLayer M7]
set core  [$block getCoreArea]
set x     [expr {round(130.384 * $dbu)}]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $m7 [expr {$x - 272}] [$core yMin] [expr {$x + 272}] [$core yMax] STRIPE

write_db $::env(BAD_DATABASE)
