# ============================================================================
# route.tcl : detailed routing on the global routing guides
# ============================================================================

set out $::env(FLOW_DIR)

read_db $out/5_groute.odb
source flow/platform.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Global routing must leave no overflow, because the router cannot clear what the guides never
# had room for (r09 started from 860 and ended two iterations at 9,514 violations).
# The global router lists every overflowing gcell in its congestion report, which is empty when
# none is left.
set overflow 0
if {[file exists $out/5_groute.congestion.rpt]} {
    set report [open $out/5_groute.congestion.rpt]
    foreach line [split [read $report] \n] {
        if {[regexp {overflow:(\d+)} $line -> count]} { incr overflow $count }
    }
    close $report
}
if {$overflow != 0} { error "global routing left $overflow overflow; detailed routing not started" }

# The router iterates until no violation is left. Each iteration's database is kept under
# route_snapshots, so that a run stopped part way loses no more than one iteration.
file mkdir $out/route_snapshots
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $out/route_snapshots
detailed_route \
    -output_drc $out/6_route.drc.rpt \
    -output_maze $out/6_route.maze.log \
    -drc_report_iter_step 1 \
    -verbose 1

write_db $out/6_route.odb
