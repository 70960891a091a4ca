# ----------------------------------------------------------------------------
# sdc_check.tcl
# Stand-alone SDC of one mode read back
# ----------------------------------------------------------------------------

# Runs in the flow's environment with HANDOFF_DIR, HANDOFF_MODE,
# HANDOFF_CORNER and CHECK_DIR set. CHECK_SDC, when set, replaces the
# hand-off SDC of the mode. The file is the only constraint read, so the
# clocks, their propagation, the derates and the port environment must all
# come from it.

source flow/handoff/libraries.tcl
required_env {HANDOFF_DIR HANDOFF_MODE HANDOFF_CORNER CHECK_DIR}

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set top    $::env(DESIGN_NAME)
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set sdc $::env(CHECK_SDC)
} else {
    set sdc $::env(HANDOFF_DIR)/sdc/${mode}_$::env(HANDOFF_CORNER).sdc
}

read_corner $corner
read_verilog $::env(HANDOFF_DIR)/netlist/$top.v
link_design $top
read_spef $::env(HANDOFF_DIR)/spef/${top}_[string tolower $corner].spef

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# A query that matches nothing is only a warning, and the constraint that
# holds it then applies to nothing. Every object query is therefore recorded
# while the file is read, and each pattern of a query is tried on its own.

set ::sdc_queries 0
set ::sdc_misses {}

proc record_query {query arguments} {
    set result [::sdc_unchecked_$query {*}$arguments]
    incr ::sdc_queries
    set patterns {}
    set filtered 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-filter -of_objects -hsc}} {
            incr index
            set filtered 1
        } elseif {![string match -* $word]} {
            lappend patterns {*}$word
        }
    }
    if {![llength $result]} {
        lappend ::sdc_misses "$query $arguments"
    } elseif {!$filtered && [llength $patterns] > 1} {
        set options [lsearch -all -inline -glob $arguments -*]
        foreach pattern $patterns {
            if {![llength [::sdc_unchecked_$query -quiet {*}$options [list $pattern]]]} {
                lappend ::sdc_misses "$query $pattern"
            }
        }
    }
    return $result
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
             all_inputs all_outputs all_clocks all_registers}
foreach query $queries {
    rename ::$query ::sdc_unchecked_$query
    proc ::$query {args} "record_query $query \$args"
}

read_sdc $sdc

foreach query $queries {
    rename ::$query {}
    rename ::sdc_unchecked_$query ::$query
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set clocks [lmap clock [all_clocks] {get_full_name $clock}]
set ideal  [lmap clock [all_clocks] {
    if {[get_property $clock is_propagated]} continue
    get_full_name $clock
}]

set report [open $::env(CHECK_DIR)/sdc_${mode}_$corner.txt w]
puts $report "file $sdc"
puts $report "queries $::sdc_queries"
foreach miss $::sdc_misses {
    puts $report "miss $miss"
}
puts $report "clocks [join $clocks { }]"
puts $report "ideal [join $ideal { }]"
puts $report [format "setup %.3f" [worst_slack -max]]
puts $report [format "hold %.3f" [worst_slack -min]]
close $report

puts "SDC $mode at $corner: $::sdc_queries queries, [llength $::sdc_misses] found nothing,\
      clocks [join $clocks {, }]"
