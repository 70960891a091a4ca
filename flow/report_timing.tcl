# ----------------------------------------------------------------------------
# report_timing.tcl
# Slack of a stage's database in each mode
# ----------------------------------------------------------------------------

# Runs in the flow's environment with CHECK_DB, CHECK_MODE and REPORT set,
# with wires estimated from placement.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc constraints/$::env(CHECK_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
