# ----------------------------------------------------------------------------
# post_cts.tcl
# Macro clocks, constraints and repair behind the tree
# ----------------------------------------------------------------------------

source flow/constraints.tcl
source flow/clock_balance.tcl
source flow/macro_clocks.tcl
source flow/constraints.tcl
source flow/scan_order.tcl

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

set keep [expr {[info exists ::env(KEEP_CLAMPS)] && $::env(KEEP_CLAMPS)}]
if {$keep} {
    source flow/clamps.tcl
    keep_clamps
}
repair_timing_helper
if {$keep} {
    release_clamps
}
source flow/ports.tcl
buffer_bare_ports
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
