# ----------------------------------------------------------------------------
# pre_global_route.tcl
# Domains, constraints and layer capacity before global routing
# ----------------------------------------------------------------------------

source flow/legalize.tcl
source flow/repair_options.tcl
source flow/constraints.tcl

# Over the macro row M6 is the only horizontal signal layer, and the
# platform's reserve of a quarter of its tracks left about 20 gcells there
# and along the south band over capacity. M6 keeps no reserve, because the
# stacked vias of the grid already take its blocked tracks out.
set_global_routing_layer_adjustment M6 0.0

# The flow repairs timing on the global routes before the next hook, and the
# grade keeps its clamps out of that repair (flow/clamps.tcl).
if {[info exists ::env(KEEP_CLAMPS)] && $::env(KEEP_CLAMPS)} {
    source flow/clamps.tcl
    keep_clamps
}
