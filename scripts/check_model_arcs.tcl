# ============================================================================
# check_model_arcs.tcl : reset arcs in a hand-off timing model
# ============================================================================
#
# tclsh scripts/check_model_arcs.tcl MODEL.lib

proc pin_group {liberty pin} {
    set start [string first "pin(\"$pin\")" $liberty]
    if {$start < 0} {
        return ""
    }
    set end [string first "pin(" $liberty [expr {$start + 1}]]
    if {$end < 0} {
        set end end
    }
    return [string range $liberty $start $end]
}

if {[llength $argv] != 1} {
    puts "usage: tclsh scripts/check_model_arcs.tcl MODEL.lib"
    exit 2
}
set model [lindex $argv 0]
if {[catch {open $model} file]} {
    puts "FAIL  $model cannot be read"
    exit 1
}
set liberty [read $file]
close $file

# Outputs that each reset pin gates
set missing 0
foreach {from outputs} {
    core_rst_n {seg_ready pw_valid hw_valid}
    ahb_rst_n  {ahb_hreadyout ahb_hresp irq}
} {
    foreach output $outputs {
        set group [pin_group $liberty $output]
        if {$group eq ""} {
            puts "FAIL  no pin $output in $model"
            incr missing
        } elseif {[string first "related_pin : \"$from\";" $group] < 0} {
            puts "FAIL  no arc from $from to $output in $model"
            incr missing
        } else {
            puts "PASS  arc from $from to $output"
        }
    }
}
exit [expr {$missing > 0}]
