# ----------------------------------------------------------------------------
# post_global_route.tcl
# Port buffers restored after the routing repairs
# ----------------------------------------------------------------------------

source flow/ports.tcl

global_route -start_incremental
buffer_bare_ports
detailed_placement
global_route -end_incremental
