# ============================================================================
# groute.tcl : global routing and repair on routed parasitics
# ============================================================================

set out $::env(FLOW_DIR)

read_db $out/4_cts.odb
source flow/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Signals and clocks on M2 to M7, and the M7 groups are obstructions in the database.
set_routing_layers -signal M2-M7 -clock M4-M7
# The low layers keep more room for the detailed router at the pins. Above M3 most overflow came
# from the macro channel mouths, where the flat 0.25 left too few tracks (run r06).
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
# With the output stage held beside the pw_ pins, thirty iterations at 0.15 left one track of
# overflow in each of three gcells on M4 and M6, in the band between the south bank row and the
# staging macros where their write data and the output registers' inputs run east (run r16).
set_global_routing_layer_adjustment M4-M7 0.10
# Detailed routing starts only from a global route with no overflow. With the M7 track groups
# five congestion iterations left 47 (r10) and thirty cleared it after seventeen (r10 global route
# experiment), where r08's band floorplan had not ended thirty in 50 minutes.
# A report left by an earlier run would be read by the routing stage as this one's.
file delete -force $out/5_groute.congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $out/5_groute.congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global routing parasitics
# ----------------------------------------------------------------------------

# The placement estimate misses long detoured nets: r11 read -96.2 ps after the tree stage and
# -262.6 ps here, worst through a BUFx12f whose 63 loads took 243 ps on the routed wire. Repair
# runs on the global routing parasitics, and only the legalization that follows each repair is
# routed incrementally. With incremental routing open during repair_timing, its first iteration
# had not ended after 15 minutes (r12).
# The incremental route may end with overflow (GRT-0116). The stage then still writes its
# database, and the route stage refuses to start from the overflow in the congestion report.
proc reroute_moved {out} {
    global_route -start_incremental
    detailed_placement
    file delete -force $out/5_groute.congestion.rpt
    global_route -end_incremental -allow_congestion -congestion_report_file $out/5_groute.congestion.rpt
}

# The extracted slew of the routed nets read 1.18 to 1.36 times this stage's estimate on the 98
# pins that missed the limit at sign-off (r19, median 1.30), the long select and scan enable nets
# of high fanout, so slew is repaired here to 35% under the limit.
estimate_parasitics -global_routing
repair_design -slew_margin 35 -cap_margin 10
reroute_moved $out

# Buffer removal is left out: in r16c it took 25 buffers out and left three mux selects
# (place14024, place13875, place13330) driving 74 to 113 loads at 0.43 ns of slew, where the
# tree stage had left 44 to 51. Those pins were most of the sign-off's 399 slew misses at SS.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 30 -max_passes 10 -skip_buffer_removal
# The extracted hold of scan links in the staging buffer read up to 22 ps below this stage's
# figure at the fast corner (r12 sign-off), so hold is repaired here with 10 ps of margin. With
# 20 ps, 14,470 endpoints were short and the repair printed no progress for 40 minutes (run r16b).
# The scan inputs' first links read 34 ps less hold slack once routed than here (r19: +19.1 ps
# here, -14.8 ps extracted at the fast corner, scan_in[12]), because their long wires to the
# first flops came out shorter. Their minimum input delay is lowered by 40 ps for this repair only.
set scan_core_inputs [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                                 scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                                 scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -min -40 $scan_core_inputs
repair_timing -hold -hold_margin 10
set_input_delay {*}$core_edge -min 0 $scan_core_inputs

# Hold buffers load their drivers, so slew and load are repaired once more. The scan enable nets
# to the clock gate copies are constant under case analysis, and their routed slew reached 0.38
# ns at TT (r16c sign-off), so the case analysis is lifted for one pass here too.
repair_design -slew_margin 35 -cap_margin 10
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 35 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
reroute_moved $out
check_placement -verbose
write_db $out/5_groute.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
source flow/report.tcl
report_design_area
