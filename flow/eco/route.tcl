# ----------------------------------------------------------------------------
# route.tcl
# Routing of the changed nets
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)

# Global routes for every net, so the router sees the whole congestion.
# Detailed routing keeps the drawn wires and routes only the nets whose
# wires were cleared.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M6 0.0
global_route -congestion_iterations 30 -congestion_report_file $::env(ECO_DIR)/congestion.rpt

detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -output_maze $::env(ECO_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1

write_db $::env(ECO_DB)
