# ============================================================================
# feed_points.tcl : M9 supply feed points for sign-off
# ============================================================================

set out $::env(FLOW_DIR)
read_db $out/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set m9    [[ord::get_db_tech] findLayer M9]

# The chip's bumps stand over the block on a 40 um pitch per rail, VSS and VDD offset by half a
# pitch in both directions. The block is placed with the array symmetric on its core: a VDD bump
# sits on the core centre, and the VSS bumps lie 20 um off it on both axes.
set pitch 40.0
set pad   16.0
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set xc [expr {($x0 + $x1) / 2.0}]
set yc [expr {($y0 + $y1) / 2.0}]

# Bump centres of one rail along one axis, with the whole pad inside the core
proc lattice {centre low high} {
    upvar pitch pitch pad pad
    set first [expr {$centre - $pitch * floor(($centre - $low - $pad / 2.0) / $pitch)}]
    set points {}
    for {set p $first} {$p + $pad / 2.0 <= $high} {set p [expr {$p + $pitch}]} {
        lappend points $p
    }
    return $points
}

set toml [open $out/feed_points.toml w]
puts $toml "\[power\]"
foreach {net offset} {VDD 0.0 VSS 20.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
    if {![llength $straps]} { error "no M9 straps on $net" }
    set straps [lsort -unique $straps]

    # Each pad feeds the straps of its net that lie wholly under it. The pad is given as points
    # one strap width apart along those straps, so that their squares cover the strap under it.
    set points {}
    set pads 0
    foreach x [lattice [expr {$xc + $offset}] $x0 $x1] {
        set under {}
        foreach strap $straps {
            lassign $strap left right
            if {$left >= $x - $pad / 2.0 && $right <= $x + $pad / 2.0} { lappend under $strap }
        }
        # The M9 straps are placed so that every pad covers two of its net.
        if {[llength $under] < 2} { error "[llength $under] $net strap under the pad column at x $x, expected 2" }
        foreach y [lattice [expr {$yc + $offset}] $y0 $y1] {
            incr pads
            foreach strap $under {
                lassign $strap left right
                set width [expr {$right - $left}]
                set steps [expr {max(1, round($pad / $width))}]
                for {set i 0} {$i < $steps} {incr i} {
                    set py [expr {$y - $pad / 2.0 + ($i + 0.5) * $pad / $steps}]
                    lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2.0}] $py]
                }
            }
        }
    }
    puts $toml "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    puts "$net: $pads pads, [llength $points] feed points"
}
close $toml
