# ----------------------------------------------------------------------------
# route_repair.tcl
# Hold repair on the extracted wires of the routed design
# ----------------------------------------------------------------------------

# Hold is repaired last on global routes, whose estimate left a few short
# paths between the gated trees about 10 ps under their limit once the
# wires were drawn. The routed design is extracted, repaired for hold at
# both corners, legalized by domain and routed again where it changed.

source flow/legalize.tcl

set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -min

global_route -start_incremental
set keep [expr {[info exists ::env(KEEP_CLAMPS)] && $::env(KEEP_CLAMPS)}]
if {$keep} {
    source flow/clamps.tcl
    keep_clamps
}
repair_timing_helper -hold
if {$keep} {
    release_clamps
}
detailed_placement
global_route -end_incremental

detailed_route {*}$::all_args

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max
report_worst_slack -min
