# ============================================================================
# route.tcl : detailed routing on the global routing guides
# ============================================================================

set out $::env(FLOW_DIR)

read_db $out/5_groute.odb
source flow/platform.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Each of the router's first iterations takes about 23 minutes at 12 threads on this design, so
# the pass stops after two and the violations left are counted in the router's report.
detailed_route \
    -output_drc $out/6_route.drc.rpt \
    -output_maze $out/6_route.maze.log \
    -droute_end_iter 1 \
    -verbose 1

write_db $out/6_route.odb
