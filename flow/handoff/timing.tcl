# ----------------------------------------------------------------------------
# timing.tcl
# Slack summary and worst paths of one mode and corner
# ----------------------------------------------------------------------------

# Runs in the flow's environment with HANDOFF_DB, HANDOFF_MODE,
# HANDOFF_CORNER and HANDOFF_DIR set, on the hand-off SPEF of the corner.

source flow/handoff/libraries.tcl
required_env {HANDOFF_DB HANDOFF_MODE HANDOFF_CORNER HANDOFF_DIR}

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set top    $::env(DESIGN_NAME)

read_corner $corner
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/spef/${top}_[string tolower $corner].spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set reports $::env(HANDOFF_DIR)/reports/timing
file mkdir $reports

set summary [open $reports/${mode}_$corner.summary w]
puts $summary [format "%-6s %-3s %10.1f %12.1f %10.1f %12.1f" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $summary

set paths $reports/${mode}_$corner.paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $paths
