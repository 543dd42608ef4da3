# ============================================================================
# eco_vt.tcl : threshold swap on the routed database, the last setup repair
# ============================================================================

# Cells on setup paths that miss the margin take the next faster threshold of the same cell:
# RVT to LVT, LVT to SLVT. ASAP7 draws the three thresholds on one footprint with the same pin
# shapes, so no cell moves and no wire changes: the routed database and its extraction stand.
# A swap that breaks hold at the fast corner is undone.

set out    $::env(FLOW_DIR)
set source 6_route
if {[info exists ::env(VT_SOURCE)]} { set source $::env(VT_SOURCE) }
set margin 10.0
if {[info exists ::env(VT_SETUP_MARGIN)]} { set margin $::env(VT_SETUP_MARGIN) }
set max_passes 12

read_db $out/$source.odb
source flow/platform.tcl

# The SLVT layouts join the database here; flow/platform.tcl reads their timing at both corners.
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The extraction of the source database comes from flow/extract.tcl, run in a session of its own
# just before this one: extracting here would drop the database's wire patches before it is written.
read_spef -corner slow $out/$source.spef
read_spef -corner fast $out/$source.spef

set block [ord::get_db_block]
set db    [ord::get_db]

proc setup_slack {} { return [sta::worst_slack_cmd max] }
proc hold_slack {}  { return [sta::worst_slack_cmd min] }
proc ps {value}     { return [format %.1f [sta::time_sta_ui $value]] }

puts "eco_vt: before: setup [ps [setup_slack]] ps, hold [ps [hold_slack]] ps, margin $margin ps"

# ----------------------------------------------------------------------------
# Faster twin of a cell
# ----------------------------------------------------------------------------

# Clock-network cells keep their threshold, since the tree was balanced with them.
proc faster_master {inst} {
    global db
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
        set twin ${stem}L
    } elseif {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
        set twin ${stem}SL
    } else {
        return ""
    }
    if {[$db findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} { return "" }
    return $twin
}

set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { dict set clock_cells [[$pin getInst] getName] 1 }
        }
    }
}
puts "eco_vt: [dict size $clock_cells] clock-network drivers keep their threshold"

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

# Slacks from sta::worst_slack_cmd are in seconds; find_timing_paths takes picoseconds.
set margin_sta [sta::time_ui_sta $margin]
set swapped [dict create]
set hold_floor [expr {min(0.0, [ps [hold_slack]])}]

for {set pass 1} {$pass <= $max_passes} {incr pass} {
    if {[setup_slack] >= $margin_sta} break
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                   -endpoint_path_count 1 -slack_max $margin]
    set this_pass [dict create]
    foreach path $paths {
        foreach pin [[$path path] pins] {
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            set name [$inst getName]
            if {[dict exists $clock_cells $name] || [dict exists $this_pass $name]} continue
            set twin [faster_master $inst]
            if {$twin eq ""} continue
            dict set this_pass $name [list [[$inst getMaster] getName] $twin]
        }
    }
    if {[dict size $this_pass] == 0} {
        puts "eco_vt: pass $pass: no cell left to swap"
        break
    }
    foreach name [dict keys $this_pass] {
        lassign [dict get $this_pass $name] from to
        replace_cell $name [lindex [get_lib_cells */$to] 0]
        if {![dict exists $swapped $name]} { dict set swapped $name $from }
    }

    # Hold: a swap on a path that now misses hold at the fast corner goes back.
    set undone 0
    if {[ps [hold_slack]] < $hold_floor} {
        set hold_paths [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
                            -endpoint_path_count 1 -slack_max $hold_floor]
        foreach path $hold_paths {
            foreach pin [[$path path] pins] {
                set name [get_full_name [$pin instance]]
                if {[dict exists $this_pass $name]} {
                    replace_cell $name [lindex [get_lib_cells */[lindex [dict get $this_pass $name] 0]] 0]
                    dict unset this_pass $name
                    if {[dict get $swapped $name] eq [[[$block findInst $name] getMaster] getName]} {
                        dict unset swapped $name
                    }
                    incr undone
                }
            }
        }
    }
    puts "eco_vt: pass $pass: [llength $paths] paths under the margin, [dict size $this_pass] cells swapped,\
          $undone undone for hold; setup [ps [setup_slack]] ps, hold [ps [hold_slack]] ps"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set counts [dict create]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
puts "eco_vt: [dict size $swapped] cells changed threshold; cells by threshold: $counts"
puts "eco_vt: after: setup [ps [setup_slack]] ps, hold [ps [hold_slack]] ps"

# The swap moves nothing, so the placement must still be legal as it stands.
check_placement -verbose

set listing [open $out/6_eco_vt.cells w]
foreach name [lsort [dict keys $swapped]] {
    puts $listing "$name [dict get $swapped $name] [[[$block findInst $name] getMaster] getName]"
}
close $listing

set ::env(STAGE) 6_eco_vt
source flow/report.tcl

write_db $out/6_eco_vt.odb
