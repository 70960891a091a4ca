# ----------------------------------------------------------------------------
# report_timing.tcl
# Slack of a stage's database in each mode
# ----------------------------------------------------------------------------

# Runs in the flow's environment with CHECK_DB, CHECK_MODE and REPORT set,
# with wires estimated from placement or, where the database has its SPEF,
# extracted.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

# Behind the tree the port budgets count from the mean clock arrival.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc constraints/$::env(CHECK_MODE).sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# A final database is timed on its extracted wires.
set spef [file rootname $::env(CHECK_DB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set report [open $::env(REPORT) w]
foreach corner {slow fast} {
    puts $report [format "%-5s %-5s setup wns %9.1f tns %11.1f   hold wns %9.1f tns %11.1f" \
        $::env(CHECK_MODE) $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $::env(REPORT).paths
