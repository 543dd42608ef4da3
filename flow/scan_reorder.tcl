# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf after the tree
# ============================================================================

# Chains stitched by placement alone join registers on different leaves of the tree, and the
# slow corner's 5% derate on the uncommon clock path fails the scan input's hold on most such
# links: 9,864 of the 15,197 hold buffers in r06 sat on SI pins. Each chain keeps its registers
# and its two ends, and its inner part is ordered leaf by leaf, so that most links share the
# leaf buffer.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Next register of a chain: the SDFH whose SI hangs on the net, directly or through buffers
proc chain_next {net} {
    set pending [list $net]
    for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
        set next {}
        foreach net $pending {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell   [$load getInst]
                set master [[$cell getMaster] getName]
                if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                    return $cell
                }
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend next [[$cell getFirstOutput] getNet]
                }
            }
        }
        set pending $next
    }
    return NULL
}

proc location_of {cell} {
    lassign [$cell getLocation] x y
    return [list $x $y]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Greedy nearest-neighbour order of items {point payload} from a start point
proc nearest_order {items start} {
    set ordered {}
    set here $start
    while {[llength $items]} {
        set best 0
        set best_distance 1e18
        for {set i 0} {$i < [llength $items]} {incr i} {
            set d [distance $here [lindex $items $i 0]]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        lappend ordered [lindex $items $best 1]
        set here [lindex $items $best 0]
        set items [lreplace $items $best $best]
    }
    return $ordered
}

set report [open $::env(FLOW_DIR)/scan_chains.txt w]
# Same columns as the stitch's list, which the scan shift check reads, with the leaf count last
puts $report [format "# %-5s %-9s %6s %10s %7s" chain clock length "wire (um)" leaves]
set old_nets {}
set relinked 0

for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
        set flop [chain_next $net]
        if {$flop eq "NULL"} break
        lappend members $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $members] < 3} {
        error "scan_reorder: chain $chain has [llength $members] registers"
    }

    # A synchronizer's two stages stay together, first stage ahead.
    set units {}
    for {set i 0} {$i < [llength $members]} {incr i} {
        set flop [lindex $members $i]
        if {[string match *stage1_q* [$flop getName]] && $i + 1 < [llength $members]} {
            lappend units [list $flop [lindex $members [incr i]]]
        } else {
            lappend units [list $flop]
        }
    }
    set first [lindex $units 0]
    set last  [lindex $units end]
    set inner [lrange $units 1 end-1]

    # Units by the leaf net on their clock pin
    set leaves {}
    foreach unit $inner {
        dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set groups {}
    dict for {leaf group} $leaves {
        set xs [lmap unit $group { lindex [location_of [lindex $unit 0]] 0 }]
        set ys [lmap unit $group { lindex [location_of [lindex $unit 0]] 1 }]
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                         [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        lappend groups [list $centre $group]
    }
    set here    [location_of [lindex $first end]]
    set ordered [list $first]
    foreach group [nearest_order $groups $here] {
        set items [lmap unit $group { list [location_of [lindex $unit 0]] $unit }]
        foreach unit [nearest_order $items $here] {
            lappend ordered $unit
            set here [location_of [lindex $unit end]]
        }
    }
    lappend ordered $last

    # Relink every scan input whose predecessor changed
    set previous ""
    set wire 0
    foreach unit $ordered {
        set head [lindex $unit 0]
        if {$previous ne ""} {
            set feed [[$previous findITerm QN] getNet]
            set scan_input [$head findITerm SI]
            if {[$scan_input getNet] ne $feed} {
                lappend old_nets [$scan_input getNet]
                $scan_input disconnect
                $scan_input connect $feed
                incr relinked
            }
            set wire [expr {$wire + [distance [location_of $previous] [location_of $head]]}]
        }
        set previous [lindex $unit end]
    }
    set count [llength [concat {*}$ordered]]
    set clock [expr {$chain == 15 ? "ahb_clk" : "core_clk"}]
    puts $report [format "chain %-3d %-9s %6d %10.0f %7d" $chain $clock $count \
                      [expr {$wire / double($dbu)}] [dict size $leaves]]
    foreach unit $ordered {
        foreach flop $unit { puts $report "    [$flop getName]" }
    }
}
close $report

# Buffers left without a load on the old links are removed, back to the register. Their pins are
# disconnected ahead of the delete, because a cell deleted while connected stopped the later
# repair (ORD-2018).
set removed 0
set pending $old_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} continue
    set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    if {[llength $loads]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} continue
    set input [[$cell findITerm A] getNet]
    foreach pin [$cell getITerms] {
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    if {[lsearch -exact $pending $input] < 0} { lappend pending $input }
    incr removed
}
puts "scan_reorder: $relinked scan inputs relinked, $removed buffers removed"
