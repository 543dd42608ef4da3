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
# Port-register skew
# ----------------------------------------------------------------------------

# The tree stage balances the port registers on placement estimates, and the routed clock
# spreads wider: r23's routed port registers arrived from 349 to 381 ps (seg), 356 to 412 ps (pw)
# and 343 to 412 ps (hw) at SS, against the plan's 30 ps. Here each clock gate that drives port
# registers, and each leaf net that drives ungated ones, is moved towards their common mean on
# the routed parasitics. An early group gets delay buffers ahead of it, about 25 ps each. A late
# one moves to the net that feeds its driving buffer, which saves that buffer's delay, and gets
# delay buffers again where the saving is larger than its lag.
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

proc clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

set interface_of [dict create]
set arrival [dict create]
foreach {interface patterns} {seg seg_* pw pw_* hw hw_*} {
    foreach cell [port_registers $patterns] {
        if {![string match *DF* [[$cell getMaster] getName]]} continue
        dict set interface_of $cell $interface
        dict set arrival $cell [clock_arrival "[$cell getName]/CLK"]
    }
}
set port_target [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

# Groups: a clock gate with the port registers behind it, or a leaf net with its ungated ones
set groups [dict create]
foreach cell [dict keys $arrival] {
    set net    [[$cell findITerm CLK] getNet]
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
        dict lappend groups [list gate $driver] $cell
    } else {
        dict lappend groups [list net $net] $cell
    }
}

# Delay buffers in series ahead of the given clock pins, placed at (x, y)
proc delay_pins {pins count x y} {
    global block delay_buffer port_buffers
    set feed [[lindex $pins 0] getNet]
    for {set index 0} {$index < $count} {incr index} {
        set buffer  [odb::dbInst_create $block $delay_buffer eco_port_delay_buffer_$port_buffers]
        set delayed [odb::dbNet_create $block eco_port_delay_$port_buffers]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $delayed
        incr port_buffers
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $feed
    }
}

set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set step_ps      25.0
set window_ps    8.0
set port_buffers 0
set moved        0
set shift [dict create]
dict for {key members} $groups {
    lassign $key kind object
    set mean [expr {[tcl::mathop::+ {*}[lmap cell $members { dict get $arrival $cell }]] / [llength $members]}]
    set lead [expr {$port_target - $mean}]
    if {abs($lead) <= $window_ps} continue
    if {$kind eq "gate"} {
        set pins [list [$object findITerm CLK]]
        lassign [$object getLocation] x y
    } else {
        set pins [lmap cell $members { $cell findITerm CLK }]
        lassign [[lindex $members 0] getLocation] x y
    }

    # Early: delay buffers ahead of the gate or the registers
    if {$lead > 0} {
        set count [expr {min(3, round($lead / $step_ps))}]
        if {$count < 1} continue
        delay_pins $pins $count $x $y
        foreach cell $members { dict set shift $cell [expr {$count * $step_ps}] }
        continue
    }

    # Late: up one level, where the driving buffer's input arrives earlier, with delay buffers
    # ahead of the pins again where that alone would overshoot
    set output [[[lindex $pins 0] getNet] getFirstOutput]
    if {$output eq "NULL"} continue
    set parent [$output getInst]
    if {![string match BUF* [[$parent getMaster] getName]]} continue
    set saved [expr {[clock_arrival "[[[lindex $pins 0] getInst] getName]/CLK"] - \
                     [clock_arrival "[$parent getName]/A"]}]
    set count [expr {max(0, min(2, round(($lead + $saved) / $step_ps)))}]
    set change [expr {$count * $step_ps - $saved}]
    if {abs($lead - $change) >= abs($lead)} continue
    set upper [[$parent findITerm A] getNet]
    foreach pin $pins {
        $pin disconnect
        $pin connect $upper
    }
    if {$count > 0} {
        delay_pins $pins $count $x $y
    }
    foreach cell $members { dict set shift $cell $change }
    incr moved
}

# Expected spread by interface, from the routed arrivals and the estimated shifts
foreach interface {seg pw hw} {
    set now      {}
    set expected {}
    dict for {cell value} $arrival {
        if {[dict get $interface_of $cell] ne $interface} continue
        set delta 0.0
        if {[dict exists $shift $cell]} { set delta [dict get $shift $cell] }
        lappend now $value
        lappend expected [expr {$value + $delta}]
    }
    puts [format "eco: %s port registers %.1f to %.1f ps, about %.1f to %.1f ps expected" $interface \
              [tcl::mathfunc::min {*}$now] [tcl::mathfunc::max {*}$now] \
              [tcl::mathfunc::min {*}$expected] [tcl::mathfunc::max {*}$expected]]
}
# Groups still more than 15 ps from the mean after their shift
set outside 0
dict for {key members} $groups {
    set expected [lmap cell $members {
        expr {[dict get $arrival $cell] + ([dict exists $shift $cell] ? [dict get $shift $cell] : 0.0)}
    }]
    set low  [tcl::mathfunc::min {*}$expected]
    set high [tcl::mathfunc::max {*}$expected]
    if {$low >= $port_target - 15.0 && $high <= $port_target + 15.0} continue
    incr outside
    if {$outside <= 12} {
        lassign $key kind object
        puts [format "eco: %s %s, %d registers, about %.1f to %.1f ps expected" $kind [$object getName] \
                  [llength $members] $low $high]
    }
}
puts [format "eco: port registers' mean %.1f ps, %d groups, %d delay buffers, %d moved up a level" \
          $port_target [dict size $groups] $port_buffers $moved]


# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold repair stops with RSZ-0060 once its buffer budget is spent (r08: 18,882 buffers). What it
# inserted stands, the stage goes on, and the misses are left to the reports and sign-off.
repair_design -slew_margin 10 -cap_margin 10
# The new routes differ from the old ones, and on r20's database they took up to 20 ps from the
# repaired paths (run eco20b), so setup is repaired with 25 ps to spare.
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_passes 10
if {[catch {repair_timing -hold -hold_margin 10} message]} {
    puts "eco: hold repair stopped: $message"
}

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
