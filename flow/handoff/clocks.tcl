# ----------------------------------------------------------------------------
# clocks.tcl
# Clock arrivals and clock to output of one corner
# ----------------------------------------------------------------------------

# Runs in the flow's environment with HANDOFF_DB, HANDOFF_CORNER,
# HANDOFF_DIR and HANDOFF_WORK set, on the hand-off SPEF of the corner and
# in the func mode. Each arrival is taken midway between early and late, as
# the port budgets count it.

source flow/handoff/libraries.tcl
required_env {HANDOFF_DB HANDOFF_CORNER HANDOFF_DIR HANDOFF_WORK}

set corner $::env(HANDOFF_CORNER)
set top    $::env(DESIGN_NAME)

read_corner $corner
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/spef/${top}_[string tolower $corner].spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        error "clocks: [get_full_name $pin] has no arrival"
    }
    return [expr {($late + $early) / 2.0}]
}

proc master_of {pin} {
    return [[$::block findInst [get_full_name [get_property $pin instance]]] getMaster]
}

set file [open $::env(HANDOFF_WORK)/clocks_$corner.tsv w]
puts $file "corner\t$corner"

# ----------------------------------------------------------------------------
# Registers and macros of each clock
# ----------------------------------------------------------------------------

# Clock gates pass the clock on and are no sinks of the tree.
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [master_of $pin]
        if {[$master isBlock]} {
            lappend macros [arrival $pin]
        } elseif {![string match ICG* [$master getName]]} {
            lappend registers [arrival $pin]
        }
    }
    if {![llength $registers]} {
        error "clocks: no register is clocked by $clock"
    }
    foreach {kind values} [list registers $registers macros $macros] {
        if {[llength $values]} {
            puts $file [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock $kind [llength $values] \
                [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
        }
    }

    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    puts $file [format "%s\treference\t%s\t%.1f" $clock [get_full_name $reference] [arrival $reference]]
}

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------

# The earliest and the latest arrival at each output of a path launched by a
# register, on early and late delays, with the port's clock. An output that
# no register reaches, a tied one, is listed as untimed.
set launches [all_registers -edge_triggered -clock_pins]
set outputs 0
foreach port [all_outputs] {
    set times {}
    foreach delay {min max} {
        set end [lindex [find_timing_paths -from $launches -to $port -path_delay $delay] 0]
        if {$end eq ""} {
            break
        }
        set clock [get_full_name [get_property $end endpoint_clock]]
        lappend times [get_property $end arrival]
    }
    if {[llength $times] == 2} {
        puts $file [format "output\t%s\t%s\t%.1f\t%.1f" [get_full_name $port] $clock {*}$times]
        incr outputs
    } else {
        puts $file "untimed\t[get_full_name $port]"
    }
}
close $file

puts "Clocks at $corner: [llength [all_clocks]] clocks and $outputs outputs written"
