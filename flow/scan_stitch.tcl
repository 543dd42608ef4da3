# ============================================================================
# scan_stitch.tcl : placement-ordered scan chains, one clock each
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_clocks {}
for {set chain 0} {$chain < 15} {incr chain} { lappend chain_clocks core_clk }
lappend chain_clocks ahb_clk

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Clock port behind a clock pin, back through buffers, inverters and clock gates
proc scan_clock_root {net} {
    set start [$net getName]
    if {[info exists ::scan_roots($start)]} {
        return $::scan_roots($start)
    }
    set root ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            set root [[lindex $ports 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell   [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    set ::scan_roots($start) $root
    return $root
}

# Flop whose D is reached from a flop's QN through inverters and buffers only
proc scan_next_flop {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set cell   [$iterm getInst]
                set master [[$cell getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "D"} {
                    return $cell
                }
                if {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
                    lappend next [[$cell findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return NULL
}

# Serpentine through one half of a chain's units, from the north edge down
proc scan_serpentine {units band} {
    set rows {}
    foreach unit $units {
        dict lappend rows [expr {int(-[lindex $unit 1] / $band)}] $unit
    }
    set ordered {}
    set west_first 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -real -index 0 [dict get $rows $row]]
        if {!$west_first} {
            set sorted [lreverse $sorted]
        }
        lappend ordered {*}$sorted
        set west_first [expr {!$west_first}]
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

array unset ::scan_roots
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set domain_of {}
foreach flop $flops {
    set root [scan_clock_root [[$flop findITerm CLK] getNet]]
    if {[lsearch -exact $chain_clocks $root] < 0} {
        error "scan_stitch: [$flop getName] is clocked from '$root'"
    }
    dict set domain_of [$flop getName] $root
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# The two stages of a synchronizer stay next to each other, first stage ahead. The second stage
# of a bit_sync is found by connection because synthesis names it after the output wire.
set second_stage {}
foreach flop $flops {
    set name [$flop getName]
    if {[regexp {^u_\w+_reset_sync\.stage1_q} $name]} {
        set partner [$block findInst [string map {stage1_q stage2_q} $name]]
    } elseif {[string match *sync_stage1_q* $name]} {
        set partner [scan_next_flop $flop]
    } else {
        continue
    }
    if {$partner eq "NULL"} {
        error "scan_stitch: no second stage found for $name"
    }
    if {[dict get $domain_of $name] ne [dict get $domain_of [$partner getName]]} {
        error "scan_stitch: $name and [$partner getName] are on different clocks"
    }
    dict set second_stage $name $partner
}
set paired [lmap partner [dict values $second_stage] { $partner getName }]

# Unit: x, y, flops in chain order
set units_of {}
foreach flop $flops {
    set name [$flop getName]
    if {[lsearch -exact $paired $name] >= 0} continue
    set members [list $flop]
    if {[dict exists $second_stage $name]} {
        lappend members [dict get $second_stage $name]
    }
    lassign [$flop getLocation] x y
    dict lappend units_of [dict get $domain_of $name] \
        [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each chain takes a vertical stripe of equal flop count, west to east. It runs down the west
# half of its stripe and back up the east half, so that both ends are near the scan pins on the
# north edge. Bands of 1.62 um (six rows) gave the shortest chains, 3% below 1.08 or 2.16 um.
set band 1.62
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set indices [lsearch -all -exact $chain_clocks $clock]
    set count   [llength $indices]
    set queue   [lsort -real -index 0 [dict get $units_of $clock]]
    set total   0
    foreach unit $queue { incr total [llength [lindex $unit 2]] }

    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set target [expr {$total / $count + ($stripe < $total % $count ? 1 : 0)}]
        set taken  {}
        set size   0
        while {$size < $target} {
            set pick -1
            for {set i 0} {$i < [llength $queue]} {incr i} {
                if {$size + [llength [lindex $queue $i 2]] <= $target} {
                    set pick $i
                    break
                }
            }
            if {$pick < 0} {
                error "scan_stitch: cannot fill a $clock chain to $target flops"
            }
            lappend taken [lindex $queue $pick]
            incr size [llength [lindex $queue $pick 2]]
            set queue [lreplace $queue $pick $pick]
        }

        set middle [lindex [lsort -real [lmap unit $taken { lindex $unit 0 }]] [expr {[llength $taken] / 2}]]
        set west {}
        set east {}
        foreach unit $taken {
            if {[lindex $unit 0] < $middle} { lappend west $unit } else { lappend east $unit }
        }
        set ordered [concat [scan_serpentine $west $band] [lreverse [scan_serpentine $east $band]]]

        # No synchronizer ends a chain, so that scan_out never loads one of its stages.
        if {[llength [lindex $ordered end 2]] > 1} {
            for {set i [expr {[llength $ordered] - 2}]} {$i >= 0} {incr i -1} {
                if {[llength [lindex $ordered $i 2]] == 1} break
            }
            if {$i < 0} {
                error "scan_stitch: a $clock chain holds synchronizers only"
            }
            set ordered [concat [lreplace $ordered $i $i] [list [lindex $ordered $i]]]
        }

        set members {}
        foreach unit $ordered { lappend members {*}[lindex $unit 2] }
        dict set chains [lindex $indices $stripe] $members
    }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# scan_out leaves the tie net that synthesis gave it. That net is named after scan_out[0], so it
# takes the name of a port that stays on it, or goes with its tie cell when nothing else is left.
set tie_nets {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net  [$port getNet]
    if {$net ne "NULL"} {
        $port disconnect
        if {[lsearch -exact $tie_nets $net] < 0} { lappend tie_nets $net }
    }
}
foreach net $tie_nets {
    if {![string match scan_out* [$net getName]]} continue
    set ports [$net getBTerms]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $ports] > 0} {
        $net rename [[lindex $ports 0] getName]
    } elseif {[llength $loads] == 0} {
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
    } else {
        error "scan_stitch: tie net [$net getName] still has loads"
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# scan_out is low outside scan mode, so each chain leaves through an AND with scan_mode, placed
# at its last register.
set and_master    [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set port_buffer   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
if {$scan_mode_net eq "NULL"} {
    error "scan_stitch: scan_mode has no net"
}

set report [open $::env(FLOW_DIR)/scan_chains.txt w]
puts $report [format "# %-5s %-9s %6s %10s" chain clock length "wire (um)"]
puts "scan_stitch: [llength $flops] scan flops in [llength $chain_clocks] chains"
puts [format "%-5s %-9s %6s %10s" chain clock length "wire (um)"]

dict for {chain members} [lsort -stride 2 -integer -index 0 $chains] {
    set port_in  [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $net
    }

    set box [$port_in getBBox]
    set previous_x [$box xMin]
    set previous_y [$box yMin]
    set wire 0
    set step 0
    foreach flop $members {
        [$flop findITerm SI] connect $net
        lassign [$flop getLocation] x y
        set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
        lassign [list $x $y] previous_x previous_y
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$step"]
            [$flop findITerm QN] connect $net
        }
        incr step
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode_net
    set gate_net [odb::dbNet_create $block "scan_out_link_$chain"]
    [$gate findITerm Y] connect $gate_net
    $gate setLocation $previous_x $previous_y
    $gate setPlacementStatus PLACED

    # The gate sits beside the chain's last register, so a buffer beside the pin drives the port.
    # buffer_ports leaves these ports alone because case analysis holds them at 0 in func mode,
    # and the r12 sign-off found all 16 driven by logic.
    set box     [$port_out getBBox]
    set buffer  [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $out_net
    $port_out connect $out_net
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$box xMin], [$core xMax] - 2 * $dbu))}] \
                        [expr {max([$core yMin], min([$box yMin], [$core yMax] - 2 * $dbu))}]
    $buffer setPlacementStatus PLACED
    set wire [expr {($wire + abs([$box xMin] - $previous_x) + abs([$box yMin] - $previous_y)) / double($dbu)}]

    set clock [lindex $chain_clocks $chain]
    puts [format "%-5d %-9s %6d %10.0f" $chain $clock [llength $members] $wire]
    puts $report [format "chain %-3d %-9s %6d %10.0f" $chain $clock [llength $members] $wire]
    foreach flop $members { puts $report "    [$flop getName]" }
}
close $report
