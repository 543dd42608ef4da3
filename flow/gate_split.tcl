# ============================================================================
# gate_split.tcl : clock gates copied per local group of registers
# ============================================================================

# A gate with hundreds of registers gets a subtree of its own below it, so its clock pin runs
# 150 to 200 ps ahead of the free registers and the branches never line up. Each gate is copied
# until every copy drives at most gate_group registers within gate_span of half-perimeter, and
# each copy sits at the centre of its registers and drives them directly, like a leaf buffer.
# Split by count alone, a copy of the rotator's gate drove 19 registers spread along the rotator
# and its clock pins saw 317 ps of slew at the slow corner (run r10a). With twenty, copies of
# the header status gates with 18 and 19 registers read 60.1 to 63.7 ps of routed slew at the
# typical corner, 33 of the 34 clock pins over the limit of 60 (r16c sign-off).
set gate_group 16
set gate_span  30.0
if {[info exists ::env(GATE_GROUP)]} { set gate_group $::env(GATE_GROUP) }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Halves a list of {x y pin} along its longer side until each part holds at most size entries
# within span (in database units) of half-perimeter
proc split_sinks {sinks size span} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                   [split_sinks [lrange $sorted $half end] $size $span]]
}

proc centre {sinks} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set gates [lmap inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { set inst } else continue
}]

# An ICGx1 reaches the 60 ps clock slew of the typical corner at about 14 clock pins, so the gate
# and its copies become ICGx4 of the same threshold, which drives a group and its wire.
foreach gate $gates {
    set strong [regsub {^ICGx1_} [[$gate getMaster] getName] ICGx4_]
    $gate swapMaster [[ord::get_db] findMaster $strong]
}

set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach pin [$gated getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [[$pin getInst] getLocation] x y
        lappend sinks [list $x $y $pin]
    }
    set groups [split_sinks $sinks $gate_group [expr {round($gate_span * $dbu)}]]

    # The gate keeps the first group
    lassign [centre [lindex $groups 0]] x y
    $gate setLocation $x $y

    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach pin_name {CLK ENA SE} {
            [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
            set pin [lindex $sink 2]
            $pin disconnect
            $pin connect $net
        }
        lassign [centre $group] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
    }
}
puts "gate_split: [llength $gates] clock gates, $copies copies of at most $gate_group registers each"
detailed_placement
