# ----------------------------------------------------------------------------
# metal_eco_paths.tcl
# Slack of the paths through the spares of a metal-only fix
# ----------------------------------------------------------------------------

# Runs in the flow's environment with CHECK_DB, USED_SPARES and REPORT set,
# on the final database and its extracted wires, in func mode. Times are in
# the units of the constraints, ps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(CHECK_DB)].spef

set report [open $::env(REPORT) w]
puts $report [format "%-24s %-4s %12s %12s" "spare pin" "dir" "setup slow" "hold fast"]
foreach spare $::env(USED_SPARES) {
    set inst [[ord::get_db_block] findInst $spare]
    if {$inst eq "NULL"} {
        puts "Metal ECO paths FAILED: no spare $spare"
        exit 1
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set name "$spare/[[$iterm getMTerm] getName]"
        set pin  [get_pins $name]
        set late  [find_timing_paths -through $pin -path_delay max -corner slow]
        set early [find_timing_paths -through $pin -path_delay min -corner fast]
        if {$late eq "" || $early eq ""} {
            puts "Metal ECO paths FAILED: no timed path through $name"
            exit 1
        }
        puts $report [format "%-24s %-4s %9.1f ps %9.1f ps" $name \
                          [expr {[$iterm isInputSignal] ? "in" : "out"}] \
                          [get_property $late slack] [get_property $early slack]]
    }
}
close $report
