# ----------------------------------------------------------------------------
# port_registers.tcl
# Clock arrival of the port registers against the mean
# ----------------------------------------------------------------------------

# Runs in the flow's environment with CLOCK_DB, CLOCK_SPEF, CLOCK_CORNER and
# CLOCK_OUT set, in the func mode. The port budgets count from the mean
# clock arrival at the registers, so every register that captures from an
# input port or launches to an output port must be clocked within 30 ps of
# the mean arrival of its clock.

set corner $::env(CLOCK_CORNER)
set limit  30.0
set ::problems 0

proc problem {text} {
    incr ::problems
    if {$::problems <= 20} {
        puts "Port registers: $text"
    }
}

file delete -force $::env(CLOCK_OUT)

switch $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    typical {
        set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIB) \
                           $::env(DRIVER_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz]
    }
    default { error "port_registers.tcl: unknown corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# The asynchronous resets reach only their synchronizers and have no budget,
# and scan_en is held by case analysis.
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk axi_clk rst_n axi_rst_n scan_en}} {
        lappend inputs $port
    }
}
set ::port_registers {}
proc add_register {pin} {
    if {[get_property $pin is_port]} {
        return
    }
    set name  [get_full_name [get_property $pin instance]]
    set clock [get_pins -quiet "$name/CLK"]
    if {$clock ne "" && [get_property $clock is_register_clock]} {
        dict set ::port_registers $name 1
    }
}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    add_register $pin
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    add_register $pin
}

# ----------------------------------------------------------------------------
# Mean arrival of each clock and the port registers against it
# ----------------------------------------------------------------------------

set output [open $::env(CLOCK_OUT).new w]
foreach clock {clk axi_clk} {
    set sum 0.0
    set count 0
    set clock_pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
            continue
        }
        set value [arrival $pin]
        if {$value eq ""} {
            continue
        }
        set sum [expr {$sum + $value}]
        incr count
        lappend clock_pins $pin $value
    }
    if {$count == 0} {
        problem "no register clocked by $clock"
        continue
    }
    set mean [expr {$sum / $count}]
    set worst 0.0
    set worst_name ""
    set checked 0
    foreach {pin value} $clock_pins {
        set name [get_full_name [get_property $pin instance]]
        if {![dict exists $::port_registers $name]} {
            continue
        }
        incr checked
        set offset [expr {$value - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
        if {abs($offset) > $limit} {
            problem [format "%s on %s is clocked %+.1f ps from the mean of %.1f ps, over %.1f ps" \
                         $name $clock $offset $mean $limit]
        }
    }
    if {$checked == 0} {
        problem "no port register on $clock"
    }
    puts $output [format "%s\t%s\t%d\t%d\t%.1f\t%+.1f\t%s" $corner $clock $count $checked $mean $worst $worst_name]
    puts [format "Port registers: %s at %s, %d of %d registers on port paths, mean %.1f ps, worst %+.1f ps at %s" \
              $clock $corner $checked $count $mean $worst $worst_name]
}
close $output

if {$::problems > 0} {
    file delete -force $::env(CLOCK_OUT).new
    puts "Port registers: $corner failed with $::problems problems"
    exit 1
}
file rename -force $::env(CLOCK_OUT).new $::env(CLOCK_OUT)
