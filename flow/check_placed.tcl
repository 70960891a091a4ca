# ----------------------------------------------------------------------------
# check_placed.tcl
# Constraints, macros and supplies of the placed design
# ----------------------------------------------------------------------------

# Runs in the flow's environment with CHECK_DB and CHECK_MODE set. It fails
# on a query of the mode's constraints that finds nothing, an unconstrained
# endpoint, an illegal macro or a supply pin off its grid.

set mode   $::env(CHECK_MODE)
set faults {}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each object query of the constraints must find something.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::checked_QUERY {*}$args]]
        if {[llength $found] == 0} {
            lappend ::faults "constraints: QUERY $args finds nothing"
        }
        return $found
    }]
}
read_sdc constraints/$mode.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked_$query ::$query
}

with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}

# Spare flops have their clock tied low by a tie cell of their cluster, so
# their clock pins are counted apart and leave no warning of their own.
proc tied_low {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match TIELO* [get_property [get_property $driver instance] ref_name]]} {
            return 1
        }
    }
    return 0
}

set sections {}
foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![string match " *" $line] || [llength $sections] == 0} {
        lappend sections [list $line {} 0]
        continue
    }
    lassign [lindex $sections end] header items dropped
    if {[regexp {^\s+(\S+/CLK)$} $line -> pin] && [tied_low $pin]} {
        incr dropped
    } else {
        lappend items $line
    }
    lset sections end [list $header $items $dropped]
}
set kept {}
set tied 0
foreach section $sections {
    lassign $section header items dropped
    incr tied $dropped
    if {$dropped == 0 || [llength $items] > 0} {
        lappend kept $header {*}$items
    }
}
if {$tied > 0} {
    puts "Placed design check: $tied clock pins tied low (spare flops) left out"
}
if {[llength $kept] > 0} {
    lappend faults "timing setup in $mode:\n[join $kept \n]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name lies outside the die"
    }
    foreach other $macros {
        set another [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$another xMax] && [$another xMin] < [$box xMax] &&
            [$box yMin] < [$another yMax] && [$another yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net {VDD VDD_PIX VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply $net: $message"
    }
}
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open > 0} {
    lappend faults "supply: $open supply pins are not connected"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults] > 0} {
    puts "Placed design check ($mode) FAILED:"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "Placed design check ($mode) passed: constraints, [llength $macros] macros and supplies"
