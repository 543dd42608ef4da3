# ============================================================================
# port_skew.tcl : clock arrival spread at port registers, by interface
# ============================================================================
#
# SKEW_DATABASE=build/flow/4_cts.odb PLATFORM_DIR=... LIB_DIR=build/lib THREADS=4 \
#     openroad -no_init -exit scripts/port_skew.tcl

set database $::env(SKEW_DATABASE)
set limit_ps 30
if {[info exists ::env(SKEW_LIMIT_PS)]} {
    set limit_ps $::env(SKEW_LIMIT_PS)
}

# Interfaces: name, port patterns, clock
set interfaces {
    seg {seg_*}       core_clk
    pw  {pw_*}        core_clk
    hw  {hw_*}        core_clk
    ahb {ahb_h* irq}  ahb_clk
}

if {![file exists $database]} {
    puts "PORT SKEW FAIL: missing database $database"
    exit 1
}
read_db $database
source flow/platform.tcl

# The crossings between the two clocks have no common period, which is expected.
suppress_message STA 1010

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A register or macro hanging on a clock port means that no tree has been built there.
set block [ord::get_db_block]
set tree_built 1
foreach clock_port {core_clk ahb_clk} {
    foreach load [[[$block findBTerm $clock_port] getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            set tree_built 0
        }
    }
}

# The constraints count port budgets from the mean register arrival once the tree is built.
set ::clock_tree_built $tree_built
read_sdc constraints/func.sdc

# A routed database is measured on its extracted parasitics, given in SKEW_SPEF, and a placed
# one on the placement estimate.
if {[info exists ::env(SKEW_SPEF)]} {
    if {![file exists $::env(SKEW_SPEF)]} {
        puts "PORT SKEW FAIL: missing parasitics $::env(SKEW_SPEF)"
        exit 1
    }
    read_spef -corner slow $::env(SKEW_SPEF)
    read_spef -corner fast $::env(SKEW_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# Data pins of the registers that take the inputs or launch the outputs. Clock gates are left
# out because they sit at the head of their branch, ahead of the registers by design.
proc port_register_pins {patterns} {
    set inputs  [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    set pins {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
            if {![get_property $pin is_port] && ![get_property [get_cells -of_objects $pin] is_clock_gate]} {
                lappend pins $pin
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
            if {[get_property $pin is_register_clock]} {
                set cell [get_cells -of_objects $pin]
                foreach data [get_pins -of_objects $cell -filter "direction == input"] {
                    if {![get_property $data is_register_clock]} {
                        lappend pins $data
                    }
                }
            }
        }
    }
    return $pins
}

# Clock arrival at each register, from the hold check at its data pin, which takes the late
# clock path on both sides of the interface.
proc register_arrivals {pins corner} {
    set arrivals {}
    set ends [find_timing_paths -to $pins -path_delay min -corner $corner \
        -group_path_count [llength $pins] -endpoint_path_count 1]
    foreach end $ends {
        if {![$end is_check] || [$end is_gated_clock] || [$end check_role] ne "hold"} continue
        set register [get_full_name [get_cells -of_objects [$end pin]]]
        set clock    [get_name [$end target_clk]]
        dict set arrivals $clock $register [expr {[$end target_clk_delay] * 1e12}]
    }
    return $arrivals
}

# ----------------------------------------------------------------------------
# Spread by interface, clock and corner
# ----------------------------------------------------------------------------

set failures {}
puts ""
puts [format "%-6s %-9s %-6s %9s %10s %10s %10s  %s" \
    interface clock corner registers "early ps" "late ps" "spread ps" "latest register"]

foreach {name patterns interface_clock} $interfaces {
    set pins [port_register_pins $patterns]
    set registers [lsort -unique [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]]
    if {[llength $registers] == 0} {
        lappend failures "$name: no register found on its port paths"
        continue
    }

    foreach corner {slow fast} {
        set arrivals [register_arrivals $pins $corner]
        if {![dict exists $arrivals $interface_clock]} {
            lappend failures "$name: no timed register on $interface_clock at the $corner corner"
            continue
        }

        # Registers that no hold check times are reported, because they would otherwise pass unseen.
        set timed {}
        dict for {clock by_register} $arrivals {
            lappend timed {*}[dict keys $by_register]
        }
        set untimed {}
        foreach register $registers {
            if {[lsearch -exact $timed $register] < 0} {
                lappend untimed $register
            }
        }
        if {[llength $untimed]} {
            lappend failures "$name: [llength $untimed] registers untimed at $corner, first [lindex $untimed 0]"
        }

        dict for {clock by_register} $arrivals {
            set sorted [lsort -stride 2 -index 1 -real $by_register]
            set early  [lindex $sorted 1]
            set late   [lindex $sorted end]
            set spread [expr {$late - $early}]
            puts [format "%-6s %-9s %-6s %9d %10.1f %10.1f %10.1f  %s" $name $clock $corner \
                [dict size $by_register] $early $late $spread [lindex $sorted end-1]]
            if {$clock ne $interface_clock} {
                lappend failures "$name: [dict size $by_register] registers on $clock, not $interface_clock"
            } elseif {$spread > $limit_ps} {
                lappend failures [format "%s: %s spread %.1f ps at %s, limit %s ps, earliest %s" \
                    $name $clock $spread $corner $limit_ps [lindex $sorted 0]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {!$tree_built} {
    lappend failures "no clock tree in $database: the arrivals above are ideal, the check needs a database after clock tree synthesis"
}
foreach failure $failures {
    puts "PORT SKEW FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PORT SKEW PASS: every interface within $limit_ps ps"
