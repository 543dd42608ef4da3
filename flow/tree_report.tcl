# ============================================================================
# tree_report.tcl : clock tree arrivals, slews and gate structure
# ============================================================================

set database $::env(TREE_DATABASE)
read_db $database
source flow/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
suppress_message STA 1010

set block [ord::get_db_block]

proc percentile {sorted fraction} {
    set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
    return [lindex $sorted $index]
}

# The first corner loaded is the one reported (CORNERS="typical TT" for the sign-off slew limit).
set report_corner [lindex [dict keys $corners] 0]
puts "clock tree at the $report_corner corner"

# Clock arrival in ps at a pin, the mean of early and late
proc pin_arrival {pin} {
    global report_corner
    set vertex [lindex [$pin vertices] 0]
    foreach {clock arrivals} [::clock_arrival::at_vertex $vertex rise 1] {
        if {[dict exists $arrivals $report_corner]} {
            return [sta::time_sta_ui [dict get $arrivals $report_corner]]
        }
    }
    return ""
}

proc distribution {label values} {
    set sorted [lsort -real $values]
    puts [format "%-26s %6d  min %6.1f  p10 %6.1f  median %6.1f  p90 %6.1f  max %6.1f ps" $label \
              [llength $sorted] [lindex $sorted 0] [percentile $sorted 0.1] [percentile $sorted 0.5] \
              [percentile $sorted 0.9] [lindex $sorted end]]
}

sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Arrivals at clock pins
# ----------------------------------------------------------------------------

foreach clock {core_clk ahb_clk} {
    set registers {}
    set srams {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} continue
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock] < 0} continue
        set arrival [pin_arrival $pin]
        if {$arrival eq ""} continue
        if {[get_property [get_lib_cells -of_objects $cell] is_memory] ||
            [string match fakeram* [get_property $cell ref_name]]} {
            lappend srams $arrival
        } else {
            lappend registers $arrival
        }
    }
    if {[llength $registers]} { distribution "$clock registers" $registers }
    if {[llength $srams]}     { distribution "$clock SRAM clock pins" $srams }
}

# ----------------------------------------------------------------------------
# Slew on the clock network
# ----------------------------------------------------------------------------

# Every pin on a clock net, buffers, gates and sinks alike
set slews {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        lappend slews [list $slew $name]
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews { if {[lindex $entry 0] > 60.0} { incr over } }
puts [format "clock network pins %d, worst slew %.1f ps, %d over 60 ps" \
          [llength $slews] [lindex $slews 0 0] $over]
foreach entry [lrange $slews 0 9] {
    puts [format "  %6.1f ps  %s" {*}$entry]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A gate should drive its registers directly; a buffer below it is a subtree of its own.
set gates 0
set with_subtree 0
set loads {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set count 0
    set buffered 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr count
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    lappend loads $count
    if {$buffered} { incr with_subtree }
}
set loads [lsort -integer $loads]
puts [format "clock gates %d, %d with a buffer below, loads per gate %d to %d (median %d)" \
          $gates $with_subtree [lindex $loads 0] [lindex $loads end] [percentile $loads 0.5]]

set buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr buffers }
}
puts "hold buffers $buffers"

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
