# ============================================================================
# cts.tcl : clock trees, gated branches, scan order, SRAM clocks
# ============================================================================

set out $::env(FLOW_DIR)

# The tree is built and balanced at the slow corner alone. With one corner loaded a pin's
# arrival is read incrementally in milliseconds, where a full timing update after every delay
# buffer took 16 s and a balancing pass over 1,273 gates did not end in an hour (run r10c).
read_db $out/3_place.odb
set ::env(CORNERS) "slow SS"
source flow/platform.tcl
read_sdc constraints/func.sdc

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers. Their clock pins leave the net now and are hung on the register tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
}

source flow/gate_split.tcl

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree is built on the clock ports' nets only. A gated net left off the list keeps its gate
# as its only driver, so each gate sits among its registers and drives them directly; listed,
# every gate got a buffer and a subtree below it and its branch arrived 40 to 160 ps off the free
# registers (run r09). The tree builder picks its dummy loads from the RVT library and then finds
# no master for them (CTS-0118), so the tree is balanced without dummy loads. Clock gates are
# clustered by twelve within 20 um, and tree wires get a buffer every 50 um. With sixteen within
# 30 um and no wire buffers, 144 clock pins exceeded 60 ps at the typical corner on r14's
# placement, and 25 with these settings (tree experiment t2).
set root_nets [lmap port {core_clk ahb_clk} { [[$block findBTerm $port] getNet] getName }]
clock_tree_synthesis \
    -clk_nets $root_nets \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -macro_clustering_size 12 \
    -macro_clustering_max_diameter 20 \
    -dont_use_dummy_load \
    -distance_between_buffers 50 \
    -repair_clock_nets

# Each clock port drives one buffer beside its pin. The port's driver (BUFx4 in the constraints)
# gave the root buffer's input 112 ps of slew at the typical corner through 25 fF of wire (r10).
foreach port {core_clk ahb_clk} {
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx12_ASAP7_75t_L \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
                        [expr {$y / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_root
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    [[$buffer getFirstOutput] getNet] setSigType CLOCK
    puts "[$bterm getName] drives [$buffer getName] alone"
}

detailed_placement

# The AHB tree got no leaf level, and its BUFx12 nets reached up to 12 registers spread over
# 160 um with 154 ps of slew at the typical corner (r11). Every AHB register gets a BUFx4 leaf
# shared with the registers within 20 um of it, so the branches stay level with one another.
set ahb_leaf [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaves   0
set pending  [list [[$block findBTerm ahb_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell   [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match BUF* $master]} {
            lappend pending [[$cell getFirstOutput] getNet]
        } elseif {[string match *DF* $master]} {
            lassign [$cell getLocation] x y
            lappend sinks [list $x $y $load]
        }
    }
    if {![llength $sinks]} continue
    foreach group [split_sinks $sinks 6 [expr {round(20.0 * $dbu)}]] {
        set buffer [odb::dbInst_create $block $ahb_leaf ahb_leaf_buffer_$leaves]
        set leaf   [odb::dbNet_create $block ahb_leaf_$leaves]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        foreach sink $group {
            set pin [lindex $sink 2]
            $pin disconnect
            $pin connect $leaf
        }
        lassign [centre $group] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr leaves
    }
}
puts "ahb_clk: $leaves leaf buffers"

detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Tree buffers under a clock net, found by walking buffers only and never into a clock gate's
# branch, so that an SRAM is never clocked through a gate.
proc tree_buffers {root} {
    set buffers {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
                lappend buffers $cell
                lappend pending [[$cell getFirstOutput] getNet]
            }
        }
    }
    return $buffers
}

# Clock arrival at each tree buffer's output in ps, measured once before any SRAM buffer is
# added. It is the mean of early and late at the slow corner, as the port budgets count it.
proc arrivals {buffers} {
    sta::worst_slack_cmd max
    set found {}
    foreach buffer $buffers {
        set vertex [lindex [[get_pins [$buffer getName]/Y] vertices] 0]
        foreach {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
            if {[dict exists $corners slow]} {
                dict set found $buffer [sta::time_sta_ui [dict get $corners slow]]
            }
        }
    }
    return $found
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

set target [mean_clock_arrival core_clk slow]
puts [format "mean register clock arrival %.1f ps" $target]

# Each SRAM gets a buffer of its own beside its clock pin. It is fed from the tree buffer within
# reach whose output arrival, plus the new buffer and the wire to it, comes nearest to the
# registers' mean. Hung straight on a leaf net across the core, an SRAM clock arrived 300 ps after
# the registers. Fed from any tree buffer, long wires to upper tree levels slowed whole subtrees
# and moved the free registers' mean by 82 ps (run r10a), so only buffers within 40 um count, or
# within 20 um more than the nearest where none is that close. It
# is done ahead of the gate balancing, which then sees the tree's final loads.
set dbu          [$block getDbUnitsPerMicron]
set sram_buffer  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_delay 40.0
set wire_delay   1.0
set reach        40.0
set count 0
set measured {}
foreach {pin root} $sram_clocks {
    if {![dict exists $measured $root]} {
        dict set measured $root [arrivals [tree_buffers $root]]
    }
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found x y
    set nearest 1e12
    dict for {candidate start} [dict get $measured $root] {
        lassign [$candidate getLocation] cx cy
        set nearest [expr {min($nearest, (abs($cx - $x) + abs($cy - $y)) / double($dbu))}]
    }
    set limit [expr {max($reach, $nearest + 20.0)}]
    set best ""
    set best_cost 1e12
    dict for {candidate start} [dict get $measured $root] {
        lassign [$candidate getLocation] cx cy
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        if {$distance > $limit} continue
        set estimate [expr {$start + $buffer_delay + $wire_delay * $distance}]
        set cost [expr {abs($estimate - $target)}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
            set best_estimate $estimate
        }
    }
    if {$best eq ""} { error "no tree buffer under [$root getName] for [$macro getName]" }

    set feed [[$best getFirstOutput] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$count]
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$x + round(1.0 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    puts [format "%-48s fed from %s, about %.0f ps" [$macro getName] [$feed getName] $best_estimate]
    incr count
}
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gate branches balanced against the free registers
# ----------------------------------------------------------------------------

# The tree builder leaves each gated branch at its own latency: in r05 the branches' means ran
# from 375 ps (640 registers behind one gate) to 500 ps (76 registers), against 460 ps on the
# free registers. Each gate is moved to the ancestor net whose arrival fits, or gets buffers
# ahead of its clock pin, until its registers' mean lies within half a buffer of the free ones.
# The tree is legalized before each pass, because legalization moved clock buffers far enough
# to undo a pass made on the unlegalized tree (r06).

# Clock arrival in ps at a pin, the mean of early and late at the slow corner
proc pin_arrival {name} {
    set pin [get_pins $name]
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Register clock pins below a net, through buffers only, and at most limit of them spread evenly
proc registers_below {net limit} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell   [$load getInst]
            set master [[$cell getMaster] getName]
            if {[string match *DF* $master]} {
                lappend found "[$cell getName]/[[$load getMTerm] getName]"
            } elseif {[string match BUF* $master]} {
                lappend pending [[$cell getFirstOutput] getNet]
            }
        }
    }
    if {[llength $found] <= $limit} {
        return $found
    }
    set step [expr {[llength $found] / double($limit)}]
    return [lmap index [lsearch -all [lrepeat $limit x] x] { lindex $found [expr {int($index * $step)}] }]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [pin_arrival $pin]}] }
    return [expr {$sum / [llength $pins]}]
}

set core_net     [[$block findBTerm core_clk] getNet]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
# A BUFx2 delay buffer adds 24 to 27 ps, so a branch is left alone within 15 ps of the free
# registers' mean. With 10 ps, 300 buffers were removed and 174 added again in the second pass (r12d).
set half_buffer  15.0
set sample_size  64
set added        0
set removed      0
set gates        [lmap inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { set inst } else continue
}]

# Free registers: every register reached from the clock port through buffers alone
proc free_registers {core_net} {
    set pins {}
    foreach load [$core_net getITerms] {
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            lappend pins {*}[registers_below [[[$load getInst] getFirstOutput] getNet] 1000000]
        }
    }
    return $pins
}

# The tree builder can end a branch in a buffer whose only load is the next buffer, ahead of a
# long wire. At the east edge such a chain put 176 gates, the output stage's among them, 55 to
# 80 ps after the free registers (r12e), and moving their gates one by one only loaded the upper
# nets. Where the gates below such a buffer arrive 30 ps late or more on average, the buffer is
# bypassed, once and nearest the gates, before the gates are balanced.
estimate_parasitics -placement
sta::worst_slack_cmd max
set free_mean [mean_arrival [free_registers $core_net]]
set lateness [dict create]
set chains {}
foreach gate $gates {
    set sample [registers_below [[$gate findITerm GCLK] getNet] $sample_size]
    if {![llength $sample]} continue
    set late [expr {[mean_arrival $sample] - $free_mean}]
    set net [[$gate findITerm CLK] getNet]
    set chain {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} break
        lappend chain $cell
        dict lappend lateness $cell $late
        set net [[$cell findITerm A] getNet]
    }
    lappend chains $chain
}
set bypassed {}
foreach chain [lsort -unique $chains] {
    foreach cell $chain {
        set values [dict get $lateness $cell]
        if {[tcl::mathop::+ {*}$values] / double([llength $values]) < 2 * $half_buffer} continue
        set loads [lsearch -all -inline -not [[[$cell getFirstOutput] getNet] getITerms] [$cell getFirstOutput]]
        if {[llength $loads] != 1} continue
        if {[lsearch -exact $bypassed $cell] < 0} { lappend bypassed $cell }
        break
    }
}
foreach cell $bypassed {
    set below [[$cell getFirstOutput] getNet]
    set above [[$cell findITerm A] getNet]
    set load  [lindex [lsearch -all -inline -not [$below getITerms] [$cell getFirstOutput]] 0]
    puts [format "late subtree: %s bypassed ahead of %s" [$cell getName] [[$load getInst] getName]]
    $load disconnect
    foreach pin [$cell getITerms] {
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
    }
    $load connect $above
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $below
}

for {set pass 1} {$pass <= 3} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    set free_pins [free_registers $core_net]
    set free_mean [mean_arrival $free_pins]
    puts [format "pass %d: free registers %d, mean clock arrival %.1f ps" $pass [llength $free_pins] \
              $free_mean]

    set changed 0
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set sample    [registers_below [[$gate findITerm GCLK] getNet] $sample_size]
        if {![llength $sample]} continue
        set before [mean_arrival $sample]
        set branch [expr {$before - [pin_arrival [$gate getName]/CLK]}]
        set wanted [expr {$free_mean - $branch}]

        # A late branch moves up the tree only in the first pass and only when it is 40 ps late
        # or more, which in r11 was one gate of 1,361. Moving every gate that was a buffer late,
        # pass after pass, loaded the upper tree nets so that their other branches came late in
        # turn and the balancing never settled (r11); with 20 ps, 167 gates moved and the branch
        # means spread to 651.6 ps (r12a). Adding delay leaves the upper nets' loads alone.
        if {$pass == 1 && $before > $free_mean + 40.0} {
            set net [$clock_pin getNet]
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set cell [$driver getInst]
                if {![string match BUF* [[$cell getMaster] getName]]} break
                set net [[$cell findITerm A] getNet]
                set start [expr {[$net getFirstOutput] eq "NULL" ? 0.0 :
                                 [pin_arrival [[[$net getFirstOutput] getInst] getName]/Y]}]
                if {$start <= $wanted} {
                    $clock_pin disconnect
                    $clock_pin connect $net
                    incr changed
                    break
                }
            }
        }

        # A late branch gives back its own delay buffers, one at a time. Buffers added in an early
        # pass can overshoot once the tree is legalized and loaded again: in r12c a header gate
        # kept two buffers and its registers ended 44 ps after the free ones.
        while {[mean_arrival $sample] > $free_mean + $half_buffer} {
            set feed [$clock_pin getNet]
            set driver [$feed getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {![string match gate_delay_buffer_* [$cell getName]]} break
            set upstream [[$cell findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $upstream
            foreach pin [$cell getITerms] {
                if {[$pin getNet] ne "NULL"} { $pin disconnect }
            }
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $feed
            incr removed
            incr changed
        }

        # An early branch gets buffers ahead of the gate, one at a time, beside the gate.
        lassign [$gate getLocation] x y
        for {set step 0} {$step < 16} {incr step} {
            if {[mean_arrival $sample] > $free_mean - $half_buffer} break
            set feed   [$clock_pin getNet]
            set buffer [odb::dbInst_create $block $delay_buffer gate_delay_buffer_$added]
            set net    [odb::dbNet_create $block gate_delay_$added]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $clock_pin disconnect
            $clock_pin connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr added
            incr changed
        }
        puts [format "%-56s branch %5.1f ps, mean %5.1f -> %5.1f ps" [$gate getName] $branch $before \
                  [mean_arrival $sample]]
    }
    puts "pass $pass: $changed changes, $added delay buffers made and $removed removed so far"
    if {$changed == 0} break
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repeaters on long tree nets
# ----------------------------------------------------------------------------

# The tree builder wires its last H-tree level straight to the leaf buffers. On r14's placement a
# level-5 net reached leaf buffers 150 um away across the staging macros, with 129 ps of slew at
# the typical corner. Loads more than 60 um from their buffer get BUFx12 repeaters, one per 60 um,
# evenly spaced on the line to the loads' centre. This comes after the gate balancing: ahead of it
# the repeaters made the free registers 21 ps earlier, the balancing moved gates onto upper nets,
# and 71 pins exceeded 60 ps (tree experiment t3 on r14's placement, against 2 in t4).
set repeater_span 60.0
set repeaters     0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x0 y0
    set far {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        lassign [[$pin getInst] getLocation] x y
        if {(abs($x - $x0) + abs($y - $y0)) / double($dbu) > $repeater_span} { lappend far [list $x $y $pin] }
    }
    if {![llength $far]} continue

    # Far loads on opposite sides of the buffer get a chain each.
    set sides [dict create]
    foreach sink $far {
        dict lappend sides [list [expr {[lindex $sink 0] >= $x0}] [expr {[lindex $sink 1] >= $y0}]] $sink
    }
    foreach group [dict values $sides] {
        lassign [centre $group] cx cy
        set count [expr {int(ceil((abs($cx - $x0) + abs($cy - $y0)) / double($dbu) / $repeater_span)) - 1}]
        if {$count < 1} continue
        set loads [lmap sink $group { set pin [lindex $sink 2]; list [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
        set first [lindex $group 0 2]
        for {set step $count} {$step >= 1} {incr step -1} {
            set fraction [expr {double($step) / ($count + 1)}]
            insert_buffer -load_pins [get_pins [join $loads]] -buffer_cell BUFx12_ASAP7_75t_L \
                -location [list [expr {($x0 + ($cx - $x0) * $fraction) / double($dbu)}] \
                                [expr {($y0 + ($cy - $y0) * $fraction) / double($dbu)}]] \
                -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters
            set below [$first getNet]
            $below setSigType CLOCK
            foreach pin [$below getITerms] {
                if {[$pin isOutputSignal]} { set repeater [$pin getInst] }
            }
            set first [$repeater findITerm A]
            set loads [list [$repeater getName]/A]
            incr repeaters
        }
    }
}
puts "clock tree: $repeaters repeaters on long nets"
detailed_placement

# ----------------------------------------------------------------------------
# Late free registers
# ----------------------------------------------------------------------------

# The tree builder gives a few free registers far from its branches a leaf of their own at the
# end of a long wire. The pw_ output selects stand beside pw_ready at the east edge, and their
# two leaves arrived 80 ps after the free registers' mean at the slow corner (r16 tree). A free
# register more than two delay buffers late moves to the nearest free tree net within 40 um whose
# loads arrive within half a buffer of the mean. Within 25 um, no net was found for the selects.
# A net that clocks an SRAM takes none: in r19 one SRAM's BUFx4 took 21 registers up to 40 um
# away, and all 21 clock pins read 117 to 121 ps of slew at the typical corner at sign-off.
estimate_parasitics -placement
set free_pins [free_registers $core_net]
set free_mean [mean_arrival $free_pins]
set free_nets    {}
set free_buffers {}
set pending      [list $core_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || ![string match BUF* [[[$load getInst] getMaster] getName]]} continue
        set below [[[$load getInst] getFirstOutput] getNet]
        lappend pending $below
        lappend free_buffers [$load getInst]
        set sample {}
        foreach sink [$below getITerms] {
            if {[$sink isInputSignal]} { lappend sample "[[$sink getInst] getName]/[[$sink getMTerm] getName]" }
        }
        if {![llength $sample] || abs([mean_arrival $sample] - $free_mean) > $half_buffer} continue
        set clocks_macro 0
        foreach sink [$below getITerms] {
            if {[[[$sink getInst] getMaster] isBlock]} { set clocks_macro 1 }
        }
        if {$clocks_macro} continue
        lassign [[$load getInst] getLocation] x y
        lappend free_nets [list $x $y $below]
    }
}
set moved 0
set stranded [dict create]
foreach pin $free_pins {
    if {[pin_arrival $pin] < $free_mean + 2 * $half_buffer} continue
    set cell [$block findInst [file dirname $pin]]
    if {$cell eq "NULL"} continue
    lassign [$cell getLocation] x y
    set best ""
    set nearest [expr {40.0 * $dbu}]
    foreach candidate $free_nets {
        lassign $candidate cx cy net
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $net
        }
    }
    if {$best eq ""} {
        dict lappend stranded [[[$cell findITerm CLK] getNet] getName] [list $x $y $cell]
        continue
    }
    set clock_pin [$cell findITerm CLK]
    set before    [pin_arrival $pin]
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "late free register %s: %.1f -> %.1f ps on %s" [$cell getName] $before [pin_arrival $pin] \
              [$best getName]]
    incr moved
}

# Late registers with no such net near them share a BUFx4 leaf per former leaf, fed from the
# free tree buffer whose output arrival, with the leaf and the wire to it, best suits the mean.
dict for {leaf group} $stranded {
    lassign [centre $group] x y
    set best ""
    set best_cost 1e12
    foreach candidate $free_buffers {
        lassign [$candidate getLocation] cx cy
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        if {$distance > 2 * $reach} continue
        set estimate [expr {[pin_arrival [$candidate getName]/Y] + $buffer_delay + $wire_delay * $distance}]
        if {abs($estimate - $free_mean) < $best_cost} {
            set best $candidate
            set best_cost [expr {abs($estimate - $free_mean)}]
        }
    }
    if {$best eq ""} continue
    set buffer [odb::dbInst_create $block $sram_buffer late_leaf_buffer_$moved]
    set net    [odb::dbNet_create $block late_leaf_$moved]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best getFirstOutput] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach sink $group {
        set clock_pin [[lindex $sink 2] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        incr moved
    }
    puts [format "late leaf %s: %d registers fed from %s, %.1f ps" $leaf [llength $group] [$best getName] \
              [pin_arrival [[lindex $group 0 2] getName]/CLK]]
}
puts [format "late free registers: %d moved, mean %.1f ps" $moved $free_mean]

# ----------------------------------------------------------------------------
# Early free leaves
# ----------------------------------------------------------------------------

# The repeaters come after the gate balancing and shift the two kinds of branch apart: on p3's
# placement the free registers ended at a mean of 314 ps and the gated ones at 380 ps (run p3-tree),
# and the port registers of each interface mix both. Each free leaf whose registers arrive more
# than half a buffer ahead of the gated mean gets delay buffers ahead of its leaf buffer, one at a
# time and at most four, in two passes with the wires estimated between them.
set gated_pins {}
foreach gate $gates {
    lappend gated_pins {*}[registers_below [[$gate findITerm GCLK] getNet] 1000000]
}
set leaf_delays 0
for {set pass 1} {$pass <= 2} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
    set gated_mean [mean_arrival $gated_pins]
    set leaves [dict create]
    foreach pin [free_registers $core_net] {
        set cell [$block findInst [file dirname $pin]]
        if {$cell eq "NULL"} continue
        dict lappend leaves [[$cell findITerm CLK] getNet] $pin
    }
    dict for {net pins} $leaves {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf_buffer [$driver getInst]
        if {![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
        set registers_only 1
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && ![string match *DF* [[[$sink getInst] getMaster] getName]]} {
                set registers_only 0
            }
        }
        if {!$registers_only} continue
        lassign [$leaf_buffer getLocation] x y
        for {set step 0} {$step < 4} {incr step} {
            if {[mean_arrival $pins] > $gated_mean - $half_buffer} break
            set input  [$leaf_buffer findITerm A]
            set feed   [$input getNet]
            set buffer [odb::dbInst_create $block $delay_buffer leaf_delay_buffer_$leaf_delays]
            set delayed [odb::dbNet_create $block leaf_delay_$leaf_delays]
            $delayed setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $delayed
            $input disconnect
            $input connect $delayed
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr leaf_delays
        }
    }
    puts [format "early free leaves, pass %d: gated mean %.1f ps, %d delay buffers so far" $pass \
              $gated_mean $leaf_delays]
}

# ----------------------------------------------------------------------------
# Early port registers
# ----------------------------------------------------------------------------

# Port budgets count from the port registers' mean arrival, which lies above the gated mean
# because most output stages are gated. After the early leaves were delayed, the pw_ output
# selects, which the late-register step had moved onto shared nets, still arrived 40 to 54 ps
# ahead of that mean (run e5). A port register more than 30 ps ahead of it is hung behind delay
# buffers of its own, fed from the net that clocked it.
proc port_registers {patterns} {
    set cells {}
    set inputs  [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
        if {![get_property $pin is_port]} { lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
        if {[get_property $pin is_register_clock]} { lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]] }
    }
    return [lsort -unique $cells]
}

detailed_placement
estimate_parasitics -placement
set port_pins {}
foreach cell [port_registers {seg_* pw_* hw_*}] {
    if {![string match *DF* [[$cell getMaster] getName]]} continue
    lappend port_pins "[$cell getName]/CLK"
}
set port_mean [mean_arrival $port_pins]
set early_groups [dict create]
foreach pin $port_pins {
    set lead [expr {$port_mean - [pin_arrival $pin]}]
    if {$lead <= 30.0} continue
    set cell [$block findInst [file dirname $pin]]
    dict lappend early_groups [[$cell findITerm CLK] getNet] [list $lead $cell]
}
set port_delays 0
dict for {net group} $early_groups {
    set lead 0.0
    foreach member $group { set lead [expr {$lead + [lindex $member 0] / [llength $group]}] }
    set count [expr {min(2, max(1, round($lead / 25.0)))}]
    lassign [centre [lmap member $group { list {*}[[lindex $member 1] getLocation] [lindex $member 1] }]] x y
    set feed $net
    for {set step 0} {$step < $count} {incr step} {
        set buffer  [odb::dbInst_create $block $delay_buffer port_delay_buffer_$port_delays]
        set delayed [odb::dbNet_create $block port_delay_$port_delays]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $delayed
        incr port_delays
    }
    foreach member $group {
        set clock_pin [[lindex $member 1] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $feed
    }
}
detailed_placement
estimate_parasitics -placement
puts [format "early port registers: mean %.1f ps, %d registers on %d nets, %d delay buffers, mean now %.1f ps" \
          $port_mean [llength [concat {*}[dict values $early_groups]]] [dict size $early_groups] $port_delays \
          [mean_arrival $port_pins]]

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source flow/scan_reorder.tcl
estimate_parasitics -placement

global_connect
detailed_placement

write_db $out/4_1_tree.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

read_sdc constraints/func.sdc
estimate_parasitics -placement
sta::worst_slack_cmd max
set branch_means {}
foreach gate $gates {
    set sample [registers_below [[$gate findITerm GCLK] getNet] $sample_size]
    if {[llength $sample]} { lappend branch_means [mean_arrival $sample] }
}
puts [format "gated branch means: %.1f to %.1f ps, free registers %.1f ps" \
          [tcl::mathfunc::min {*}$branch_means] [tcl::mathfunc::max {*}$branch_means] [mean_arrival $free_pins]]
report_clock_skew -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/4_1_tree.timing.rpt
