# ============================================================================
# route.tcl : detailed routing on the global routing guides
# ============================================================================

set out $::env(FLOW_DIR)

read_db $out/5_groute.odb
source flow/platform.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Iterations are bounded so that a run that does not converge still reaches the ECO and sign-off.
# The ECO's own routing takes up what is left, and the router's report counts it.
detailed_route \
    -output_drc $out/6_route.drc.rpt \
    -output_maze $out/6_route.maze.log \
    -droute_end_iter 8 \
    -verbose 1

write_db $out/6_route.odb
