# ============================================================================
# report.tcl : timing summary by path group at the slow corner
# ============================================================================

set report_file $::env(FLOW_DIR)/$::env(STAGE).timing.rpt
set report_size 1

# Worst setup path of one group of paths, one line each in the summary
proc report_group {name args} {
    global report_file
    # A group whose objects were all renamed or removed is reported as such, so that the stage
    # goes on and the line shows it.
    foreach {option objects} $args {
        if {[llength $objects] == 0} {
            puts [format "%-22s %10s" $name "no object"]
            return
        }
    }
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        set line [format "%-22s %10s" $name "no path"]
    } else {
        set pins  [[[lindex $paths 0] path] pins]
        set slack [sta::format_time [[lindex $paths 0] slack] 1]
        set line  [format "%-22s %10s  %s -> %s" $name $slack \
            [get_full_name [lindex $pins end]] [get_full_name [lindex $pins 0]]]
        report_checks -path_delay max -corner slow {*}$args -fields {fanout cap slew} -digits 1 \
            >> $report_file
    }
    puts $line
}

proc registers_in {pattern} {
    return [get_cells -quiet -filter "ref_name =~ *DF*" $pattern]
}

close [open $report_file w]
puts "Timing at $::env(STAGE), slow corner, func mode"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Internal paths
# ----------------------------------------------------------------------------

report_group "bank read"      -from [get_cells -filter "ref_name == fakeram_256x64" *]
report_group "rotators"       -to   [registers_in *rotator*]
report_group "staging read"   -from [get_cells -filter "ref_name == fakeram7_64x256" *]
report_group "gate enables"   -to   [get_pins -quiet *gate_cell*/ENA]

# ----------------------------------------------------------------------------
# Margins kept for the storage revision
# ----------------------------------------------------------------------------

# The byte enables are bits 128 to 65 of a beat in the two output registers and the spare.
set mask_registers {}
foreach cell [get_cells -filter "ref_name =~ *DF*" u_staging_buffer.*] {
    set name [get_full_name $cell]
    if {[regexp {^u_staging_buffer\.(g_out_slot\[[01]\]\.entry_q|spare_q)\[(\d+)\]} $name -> register bit]
        && $bit >= 65 && $bit <= 128} {
        lappend mask_registers $cell
    }
}
# The update loop ends in the result register (C4). Output registers of a unit take the names of
# the nets that they drive (lookup_*, prediction_*). The bank select into the read register comes ahead of the loop and is reported apart,
# because up to r21 the group from and to every flow context register took that path as the
# loop's figure.
report_group "bank select"    -from [registers_in u_flow_context.read_select_q*] \
                              -to   [registers_in u_flow_context.read_data_q*]
report_group "context loop"   -to   [registers_in {context_read_data* lookup_expected* lookup_offset*
                                                   lookup_in_order*}]
report_group "prediction"     -to   [registers_in {*boundary_predictor* prediction_*}]
report_group "byte enables"   -to   $mask_registers

# ----------------------------------------------------------------------------
# Port interfaces
# ----------------------------------------------------------------------------

report_group "seg in"         -from [get_ports seg_* -filter "direction == input"]
report_group "seg out"        -to   [get_ports seg_ready]
report_group "pw in"          -from [get_ports pw_ready]
report_group "pw out"         -to   [get_ports pw_* -filter "direction == output"]
report_group "hw in"          -from [get_ports hw_ready]
report_group "hw out"         -to   [get_ports hw_* -filter "direction == output"]
report_group "ahb in"         -from [get_ports ahb_h* -filter "direction == input"]
report_group "ahb out"        -to   [get_ports {ahb_h* irq} -filter "direction == output"]
report_group "crossings"      -from [get_clocks ahb_clk] -to [get_clocks core_clk]
report_group "crossings back" -from [get_clocks core_clk] -to [get_clocks ahb_clk]
