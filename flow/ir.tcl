# ============================================================================
# ir.tcl : static IR drop estimate of VDD and VSS
# ============================================================================

set out      $::env(FLOW_DIR)
set stage    $::env(IR_STAGE)
set platform $::env(PLATFORM_DIR)
set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$out/$stage.odb"}]
set ir_dir   [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : $out}]
set feed     [expr {[info exists ::env(IR_FEED)] ? $::env(IR_FEED) : "signoff/witten_rpa.toml"}]
set power    [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : ""}]
set shorted  [expr {[info exists ::env(IR_SHORT)] ? $::env(IR_SHORT) : ""}]
set supply   0.7
file mkdir $ir_dir

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sheet resistance
# ----------------------------------------------------------------------------

# Ohm per square (the platform's per-micron values times the minimum width) and ohm per cut.
# The kit gives M8, M9 and V9 none, so they take M7's and V8's values.
set sheet {
    M1 1.268    V1 17.2
    M2 0.832    V2 17.2
    M3 0.654    V3 17.2
    M4 0.487    V4 11.8
    M5 0.463    V5 11.8
    M6 0.380    V6 8.2
    M7 0.401    V7 8.2
    M8 0.401    V8 6.3
    M9 0.401    V9 6.3
}
dict for {layer ohms} $sheet {
    if {$layer in $shorted} { set ohms 1e-5 }
    [$tech findLayer $layer] setResistance $ohms
}
if {[llength $shorted]} { puts "Layers at 1e-5 ohm: $shorted" }

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# The grid solver adds its own Liberty power to any user power of an instance, so Liberty is
# read only when no power file is given.
# Added to each SRAM's own power
set macro_watts {fakeram_256x64 0.003 fakeram7_64x256 0.006}

if {$power ne ""} {
    set watts [dict create]
    set table [open $power]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        dict set watts $name $total
    }
    close $table

    set matched 0
    set missing 0
    set total   0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set watt 0.0
        if {[dict exists $watts $name]} {
            set watt [dict get $watts $name]
            incr matched
        } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            incr missing
        }
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_watts $master]} {
            set watt [expr {$watt + [dict get $macro_watts $master]}]
        }
        if {$watt > 0} {
            set_pdnsim_inst_power -inst [$inst getName] -power $watt
            set total [expr {$total + $watt}]
        }
    }
    puts [format "Power file %s: %d instances matched, %d without an entry, %.2f mW" \
        $power $matched $missing [expr {$total * 1e3}]]
} else {
    puts "No power file: toggle-rate estimate at an input activity of 0.2"
    foreach vt {LVT RVT SLVT} {
        foreach lib [list AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                         SIMPLE_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                         SEQ_${vt}_TT_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
    set ::clock_tree_built [expr {$stage ni {2_floorplan 3_place}}]
    read_sdc constraints/func.sdc

    # Only the kit's average wire RC is taken. Its per-layer values would replace the sheet
    # resistances above in the grid solver.
    set rc [open $platform/setRC.tcl]
    foreach line [split [read $rc] \n] {
        if {[string match "set_wire_rc *" $line]} { eval $line }
    }
    close $rc
    estimate_parasitics -placement
    set_power_activity -input -activity 0.2

    # The macros' own Liberty power stays, and the extra figure is added to it.
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_watts $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
        }
    }
    report_power
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

proc read_sources {toml net} {
    set file [open $toml]
    set text [read $file]
    close $file
    set start [string first "sources.$net " $text]
    if {$start < 0} { error "no sources.$net in $toml" }
    set list [string range $text $start [string first "\n\]" $text $start]]
    return [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list]
}

proc strap_under {net layer x y} {
    upvar dbu dbu block block
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                return $box
            }
        }
    }
    error "feed point $layer $x $y is on no $net wire"
}

# The solver feeds a net at its pins. The M9 pins are also straps of the grid, so they can be
# dropped, and each feed point becomes a pin square across the strap under it.
foreach net {VDD VSS} {
    set bterm [lindex [[$block findNet $net] getBTerms] 0]
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $bterm]
    set count 0
    foreach {- layer x y} [read_sources $feed $net] {
        set box  [strap_under $net $layer $x $y]
        set half [expr {([$box xMax] - [$box xMin]) / 2}]
        set py   [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer $layer] \
            [$box xMin] [expr {$py - $half}] [$box xMax] [expr {$py + $half}]
        incr count
    }
    $pin setPlacementStatus FIRM
    puts "$net: $count feed points from $feed"
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0}]
    set voltages $ir_dir/$stage.ir.$net.csv
    analyze_power_grid -net $net -voltage_file $voltages

    # Worst instance terminal
    set worst  $volts
    set where  {}
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst term layer x y v
        if {($net eq "VDD" && $v < $worst) || ($net eq "VSS" && $v > $worst)} {
            set worst $v
            set where [list $x $y $inst]
        }
    }
    close $file
    set drop [expr {abs($volts - $worst)}]
    puts [format "IR %s worst %.1f mV (%.2f%%) at x %.1f y %.1f (%s)" $net [expr {$drop * 1e3}] \
        [expr {100.0 * $drop / $supply}] [lindex $where 0] [lindex $where 1] [lindex $where 2]]
}
