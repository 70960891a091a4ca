# ----------------------------------------------------------------------------
# clock_figures.tcl
# Clock tree arrivals and utilization at one corner
# ----------------------------------------------------------------------------

# Only one corner's libraries are read, because a session with several
# corners mixes their latencies. Arrivals are late rising arrivals with the
# constraints' derates, as the flow's clock scripts take them.

set corner   $::env(CLOCK_CORNER)
set output   $::env(CLOCK_OUT)
set region   PD_PIX
set problems {}

proc problem {text} {
    lappend ::problems $text
    puts "Clock figures: $text"
}

file delete -force $output

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The platform has one set of extraction rules, so both corners time the
# same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $output].spef
write_spef $spef
read_spef $spef

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc is_macro {pin} {
    set inst [$::block findInst [get_full_name [get_property $pin instance]]]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc domain {pin} {
    set group [[$::block findInst [get_full_name [get_property $pin instance]]] getGroup]
    if {$group ne "NULL" && [$group getName] eq $::region} {
        return pixel
    }
    return always_on
}

proc summary {values} {
    set count [llength $values]
    if {$count == 0} {
        return [list 0 - - -]
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

set rows {}
proc row {key label values} {
    lappend ::rows [list $key $label {*}[summary $values]]
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# Every edge-triggered register must be reached by a clock of the
# constraints, on its rising edge.
set clocked  {}
set means    {}
set register {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
        if {![is_macro $pin]} {
            problem "[get_full_name $pin] is triggered by the falling edge of $name and is not measured"
        }
    }
    set arrivals [dict create all {} pixel {} always_on {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[is_macro $pin]} {
            continue
        }
        set instance [get_full_name [get_property $pin instance]]
        dict set clocked $instance 1
        set value [arrival $pin]
        if {$value eq ""} {
            problem "$instance has no arrival of $name"
            continue
        }
        dict set register $instance [list $name $value]
        dict lappend arrivals all $value
        dict lappend arrivals [domain $pin] $value
    }
    if {[llength [dict get $arrivals all]] == 0} {
        problem "no register is clocked by $name"
    }
    row $name "$name registers" [dict get $arrivals all]
    foreach {part label} {pixel "pixel domain" always_on "always-on"} {
        if {[llength [dict get $arrivals $part]] > 0} {
            row $name.$part "  $label" [dict get $arrivals $part]
        }
    }
    dict set means $name [lindex [summary [dict get $arrivals all]] 2]
}

# Spare flops have their clock tied low by a tie cell and are counted apart.
proc tied_low {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match TIELO* [get_property [get_property $driver instance] ref_name]]} {
            return 1
        }
    }
    return 0
}

set unclocked {}
set tied 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [get_full_name [get_property $pin instance]]
    if {![is_macro $pin] && ![dict exists $clocked $instance]} {
        if {[tied_low $pin]} {
            incr tied
        } else {
            lappend unclocked $instance
        }
    }
}
if {$tied > 0} {
    puts "Clock figures: $tied spare registers with their clock tied low left out"
}
if {[llength $unclocked] > 0} {
    problem "[llength $unclocked] register clock pins reach no clock, first [lindex $unclocked 0]"
}

# Mean arrival of each clock against the first
set clocks [dict keys $means]
foreach name [lrange $clocks 1 end] {
    set first [lindex $clocks 0]
    if {[dict get $means $first] ne "-" && [dict get $means $name] ne "-"} {
        row balance.$name "$first minus $name, mean" [list [expr {[dict get $means $first] - [dict get $means $name]}]]
    }
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each macro is compared with the registers that launch into its inputs
# and those that capture its outputs, on the same clock.
set macro_arrivals {}
set launch_rows    {}
set capture_rows   {}
set launch_all     {}
set capture_all    {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    set name [get_full_name $cell]
    set clock_pin {}
    set inputs    {}
    set outputs   {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            set clock_pin $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
    if {$clock_pin eq ""} {
        problem "$name has no clocked pin"
        continue
    }
    set clock_names [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    set macro [arrival $clock_pin]
    if {[llength $clock_names] != 1 || $macro eq ""} {
        problem "$name clock pin has no single clock arrival"
        continue
    }
    lappend macro_arrivals $macro

    set launch {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        set instance [get_full_name [get_property $pin instance]]
        if {[get_property $pin is_register_clock] && [dict exists $register $instance]
            && [lindex [dict get $register $instance] 0] eq $clock_names} {
            dict set launch $instance [expr {$macro - [lindex [dict get $register $instance] 1]}]
        }
    }
    set capture {}
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
        if {[get_property $pin is_port]} {
            continue
        }
        set instance [get_full_name [get_property $pin instance]]
        if {[dict exists $register $instance] && [lindex [dict get $register $instance] 0] eq $clock_names} {
            dict set capture $instance [expr {[lindex [dict get $register $instance] 1] - $macro}]
        }
    }
    if {[dict size $launch] == 0 || [dict size $capture] == 0} {
        problem "$name has [dict size $launch] launching and [dict size $capture] capturing registers on its clock"
        continue
    }
    lappend launch_rows  [list launch.$name "  $name" [dict values $launch]]
    lappend capture_rows [list capture.$name "  $name" [dict values $capture]]
    lappend launch_all  {*}[dict values $launch]
    lappend capture_all {*}[dict values $capture]
}
if {[llength $macro_arrivals] == 0} {
    problem "no macro clock pin was measured"
}

row macro "Macro clock pins" $macro_arrivals
row launch "Macro minus each launching register" $launch_all
foreach item $launch_rows {
    row {*}$item
}
row capture "Each capturing register minus macro" $capture_all
foreach item $capture_rows {
    row {*}$item
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells count taps and ties, and leave out fillers.
set dbu2       [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu2}]
if {$core_area <= $macro_area || $cell_area == 0} {
    problem "core area [format %.1f $core_area] um2 leaves no room beside the macros"
} else {
    set areas [list \
        [list area.core   "Core area, um2"                      $core_area] \
        [list area.macros "Macro area, um2"                     $macro_area] \
        [list area.cells  "Standard-cell area, um2"             $cell_area] \
        [list area.logic  "Utilization less macros, %"          [expr {100 * $cell_area / ($core_area - $macro_area)}]] \
        [list area.all    "Utilization with macros, %"          [expr {100 * ($cell_area + $macro_area) / $core_area}]]]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

if {[llength $problems] > 0} {
    puts "Clock figures: stopped at $corner after [llength $problems] faults"
    exit 1
}

set file [open $output w]
puts $file "corner\t$corner"
puts $file "database\t$::env(CLOCK_DB)"
foreach row $rows {
    lassign $row key label count minimum mean maximum
    puts $file [format "arrival\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $key $label $count $minimum $mean $maximum]
}
foreach area $areas {
    lassign $area key label value
    puts $file [format "area\t%s\t%s\t%.1f" $key $label $value]
}
close $file
puts "Clock figures: [llength $rows] rows at $corner written to $output"
