# ----------------------------------------------------------------------------
# post_global_route.tcl
# Port buffers restored after the routing repairs
# ----------------------------------------------------------------------------

if {[info exists ::env(KEEP_CLAMPS)] && $::env(KEEP_CLAMPS)} {
    release_clamps
}

source flow/ports.tcl

global_route -start_incremental
buffer_bare_ports
detailed_placement
global_route -end_incremental
