# ============================================================================
# views.tcl : hand-off views of witten_rpa at one corner
# ============================================================================

set out   $::env(FLOW_DIR)
set views $out/views

if {$::env(CORNER) ni {slow fast}} {
    error "CORNER must be slow or fast, not '$::env(CORNER)'"
}
file mkdir $views

read_db $out/6_final.odb

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# With both corners loaded, the fast model took its clock-to-output from the slow paths. The
# platform script is therefore sourced with its corner and Liberty commands narrowed to this
# session's corner, which keeps the library list in one place.
rename define_corners platform_define_corners
rename read_liberty   platform_read_liberty
proc define_corners {args} {
    platform_define_corners $::env(CORNER)
}
proc read_liberty {option name path} {
    if {$option ne "-corner"} {
        error "read_liberty without a corner in platform.tcl: $option $name $path"
    }
    if {$name eq $::env(CORNER)} {
        platform_read_liberty -corner $name $path
    }
}
source flow/platform.tcl
rename define_corners ""
rename read_liberty   ""
rename platform_define_corners define_corners
rename platform_read_liberty   read_liberty

# platform.tcl leaves its loop variable behind, so the session's corner is set after it.
set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

if {[file exists $out/6_final.spef]} {
    read_spef $out/6_final.spef
} else {
    puts "WARNING: no $out/6_final.spef, parasitics estimated from placement"
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------

# Tap, fill and decap cells have no signal pins and are left out of the netlist.
if {$corner eq "slow"} {
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $views/witten_rpa.v
    write_sdc -no_timestamp -digits 3 $views/witten_rpa.sdc
}

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    set rank {west 0 north 1 east 2 south 3}
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
        if {[llength $boxes] != 1} {
            error "[$bterm getName] has [llength $boxes] pin shapes, one expected"
        }
        set box [lindex $boxes 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set gaps [list \
            west  [expr {[$box xMin] - [$die xMin]}] \
            east  [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] \
            north [expr {[$die yMax] - [$box yMax]}]]
        set side  [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        set along [expr {$side in {west east} ? $y : $x}]
        lappend rows [list [dict get $rank $side] $along [$bterm getName] \
            [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] [um $x] [um $y]]
    }

    # lsort is stable, so the sort by side keeps the order along each edge.
    set csv [open $views/witten_rpa.pins.csv w]
    puts $csv "pin,direction,side,layer,x_um,y_um"
    foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
        puts $csv [join [lrange $row 2 end] ,]
    }
    close $csv
}

# ----------------------------------------------------------------------------
# Abstract with the M7 groups open
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    set m7 [$tech findLayer M7]
    set groups {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7} {
            lappend groups [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    if {[llength $groups] != 6} {
        error "expected the six track groups as the only M7 obstructions, found [llength $groups]"
    }

    # The chip router takes an obstruction for metal, so the groups must carry none. Every M7
    # shape in the abstract, the groups' own blockages among them, is replaced by one full-height
    # rectangle in each of the seven gaps beside and between the groups.
    set bottom [um [$die yMin]]
    set top    [um [$die yMax]]
    set cover  {}
    set west   [$die xMin]
    foreach group [lsort -integer -index 0 $groups] {
        lassign $group x0 x1 y0 y1
        if {$y0 > [$die yMin] || $y1 < [$die yMax]} {
            error "M7 group at x [um $x0] does not span the die height"
        }
        if {$x0 <= $west} {
            error "M7 group at x [um $x0] leaves no gap to its west"
        }
        puts "M7 group x [um $x0] to [um $x1] um"
        lappend cover "      RECT [um $west] $bottom [um $x0] $top ;"
        set west $x1
    }
    if {$west >= [$die xMax]} {
        error "M7 group at x [um $west] leaves no gap to the east die edge"
    }
    lappend cover "      RECT [um $west] $bottom [um [$die xMax]] $top ;"
    set cover [join $cover \n]

    write_abstract_lef $out/views_abstract.lef

    set raw [open $out/views_abstract.lef]
    set lef [open $views/witten_rpa.lef w]
    set in_obs  0
    set on_m7   0
    set covered 0
    foreach line [split [string trimright [read $raw] \n] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {!$in_obs} {
            set in_obs [expr {[lindex $words 0] eq "OBS"}]
        } elseif {[lindex $words 0] eq "LAYER"} {
            set on_m7 [expr {[lindex $words 1] eq "M7"}]
            if {$on_m7} {
                if {!$covered} {
                    puts $lef $line
                    puts $lef $cover
                    set covered 1
                }
                continue
            }
        } elseif {$words eq "END"} {
            if {!$covered} {
                puts $lef "    LAYER M7 ;"
                puts $lef $cover
                set covered 1
            }
            set in_obs 0
            set on_m7  0
        } elseif {$on_m7} {
            continue
        }
        puts $lef $line
    }
    close $raw
    close $lef
    if {!$covered} {
        error "abstract has no OBS section"
    }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model counts the SDC's driving cells into its arcs, the clock port's buffer into every
# clock-to-output arc among them. OpenSTA has no command to remove a driving cell, so each
# input's cell is cleared through the command under set_driving_cell. write_sdc crashes on
# the cleared drives, which is why the constraints are written above. The path to pw_data[0] is
# reported before and after, so that the log shows the clock port's drive gone.
report_checks -path_delay max -to [get_ports {pw_data[0]}] -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 1
foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
report_checks -path_delay max -to [get_ports {pw_data[0]}] -format full_clock_expanded \
    -fields {input_pin slew cap} -digits 1

# seg_ready, pw_valid and hw_valid fall with core_rst_n through the clear arcs of the reset
# synchronizer, and paths through clear arcs are searched only when this is set.
set sta_preset_clear_arcs_enabled 1

set model $views/witten_rpa_$corner.lib
write_timing_model -scene $corner -library_name witten_rpa_$corner -cell_name witten_rpa $model

# The model lists VDD and VSS as signal inputs. They are made supply pins at the corner's
# voltage so that the chip's timing does not take them for unconstrained inputs.
set file [open $model]
set liberty [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);\n} $liberty line voltage]} {
    error "no nom_voltage in $model"
}
foreach {pin type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set supply  "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }"
    if {[regsub $pattern $liberty $supply liberty] != 1} {
        error "no signal pin $pin in $model to make a supply pin"
    }
}

set liberty [string map [list $line "$line  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"] $liberty]
set file [open $model w]
puts -nonewline $file $liberty
close $file

# Asynchronous arcs that the chip's timing needs
if {[catch {exec tclsh scripts/check_model_arcs.tcl $model} report]} {
    error "reset arcs missing from the model:\n$report"
}
puts $report
