# ----------------------------------------------------------------------------
# macro_clocks.tcl
# Line-buffer macro clock pins hung on the register tree
# ----------------------------------------------------------------------------

# Each macro clock pin sits at the top of its pin edge, about 165 um above
# the logic band. It is driven by a buffer beside the pin, fed by a second
# buffer at the channel mouth, and the pair hangs on the net of the register
# tree that brings the pin closest to its target arrival. The target is
# 40 ps before the mean register arrival, which covers most of the macro's
# 50 ps hold on its inputs and gives the read path the same time.

set macro_lead  40.0
set top_cell   BUFx6f_ASAP7_75t_L
set mouth_cell BUFx12f_ASAP7_75t_L

# A layout may taper each pair into its tree net through a small buffer
# beside the net's driver (MACRO_CLOCK_TAP), so that the long feeds load no
# trunk of the register tree, and may set its own lead.
set tap_cell ""
if {[info exists ::env(MACRO_CLOCK_TAP)]} {
    set tap_cell   $::env(MACRO_CLOCK_TAP)
    set macro_lead $::env(MACRO_CLOCK_LEAD_PS)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every net of the tree below a clock net, through buffers and inverters
# and not through clock gates.
proc tree_nets {root} {
    set nets    {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
                || [string match macro_clock_* [$inst getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return NULL
}

proc sta_name {object} {
    if {[string match *dbBTerm* $object]} {
        return [$object getName]
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Late rising arrival at a pin in the slow corner, in ps.
proc late_arrival {object} {
    set pin [get_pins -quiet [sta_name $object]]
    if {$pin eq ""} {
        set pin [get_ports [sta_name $object]]
    }
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# Mean late arrival of the clk registers at the slow corner, as the clock
# figures count it
proc late_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
        if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
            set total [expr {$total + $late}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

proc driver_xy {driver} {
    if {[string match *dbBTerm* $driver]} {
        set box [$driver getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [lrange [$driver getAvgXY] 1 2]
}

# The mouth buffer's input, behind the tap if the pair has one
proc mouth_pin {input} {
    set inst [$input getInst]
    if {[string match macro_clock_tap_* [$inst getName]]} {
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                return $iterm
            }
        }
    }
    return $input
}

proc mouth_xy {input} {
    return [lrange [[mouth_pin $input] getAvgXY] 1 2]
}

proc span_um {driver x y} {
    lassign [driver_xy $driver] driver_x driver_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {max(1.0, (abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu))}]
}

# ----------------------------------------------------------------------------
# Tree nets
# ----------------------------------------------------------------------------

# Arrivals are taken before any pair loads the tree. The port net itself is
# no candidate, because the port's driver is weak.
estimate_parasitics -placement
set target   [expr {[mean_clock_arrival clk slow] - $macro_lead}]
set arrivals {}
dict for {name root_name} $::macro_clocks {
    if {[dict exists $arrivals $root_name]} {
        continue
    }
    set root [$block findNet $root_name]
    set nets {}
    foreach net [tree_nets $root] {
        set driver [net_driver $net]
        if {$net ne $root && [set arrival [late_arrival $driver]] ne ""} {
            lappend nets [list $net $driver $arrival]
        }
    }
    dict set arrivals $root_name $nets
}

# The net whose driver arrival, plus the feed wire and the pair, comes
# nearest the target. Distance costs a little, so short feeds win among
# nets of nearly the same arrival.
proc choose_net {candidates x y wanted feed_rate} {
    set best NULL
    set best_cost 0
    foreach candidate $candidates {
        lassign $candidate net driver arrival
        set span [span_um $driver $x $y]
        set cost [expr {abs($arrival + $feed_rate * $span - $wanted) + 0.05 * $span}]
        if {$best eq "NULL" || $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Buffer pairs
# ----------------------------------------------------------------------------

# Each pair first hangs on the nearest tree net, where its own delay and
# the delay of its feed wire are measured.
set pairs {}
set index 0
dict for {name root_name} $::macro_clocks {
    set inst [$block findInst $name]
    set pin  [$inst findITerm clk]
    $pin connect [$block findNet $root_name]

    # Both buffers stand in the channel that the pin edge faces.
    lassign [$pin getAvgXY] found pin_x pin_y
    set side  [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set x     [expr {$pin_x / double($dbu) + $side * 1.5}]
    set top   [expr {$pin_y / double($dbu) - 1.0}]
    set mouth [expr {[[$inst getBBox] yMin] / double($dbu) + 1.0}]

    set upper [insert_buffer -buffer_cell $top_cell -load_pins [get_pins [sta_name $pin]] \
                   -location [list $x $top] -buffer_name macro_clock_top_$index -net_name macro_clock_top_$index]
    set lower [insert_buffer -buffer_cell $mouth_cell -load_pins [get_pins "[get_full_name $upper]/A"] \
                   -location [list $x $mouth] -buffer_name macro_clock_mouth_$index -net_name macro_clock_mouth_$index]
    set input [[$block findInst [get_full_name $lower]] findITerm A]
    if {$tap_cell ne ""} {
        set tap [insert_buffer -buffer_cell $tap_cell -load_pins [get_pins "[get_full_name $lower]/A"] \
                     -location [list $x $mouth] -buffer_name macro_clock_tap_$index -net_name macro_clock_tap_$index]
        set input [[$block findInst [get_full_name $tap]] findITerm A]
    }

    lassign [mouth_xy $input] mouth_x mouth_y
    set nearest [choose_net [dict get $arrivals $root_name] $mouth_x $mouth_y 0.0 0.0]
    $input disconnect
    $input connect [lindex $nearest 0]
    lappend pairs [list $name $input $root_name]
    incr index
}

# Two rounds: each moves the pair to the best net by the delays measured
# where it hangs.
set rounds [expr {$tap_cell eq "" ? {1 2} : {1 2 3}}]
foreach round $rounds {
    estimate_parasitics -placement
    if {$tap_cell ne ""} {
        set target [expr {[late_register_mean] - $macro_lead}]
    }
    set moves {}
    foreach pair $pairs {
        lassign $pair name input root_name
        set net    [$input getNet]
        set driver [net_driver $net]
        lassign [mouth_xy $input] mouth_x mouth_y
        set at_input  [late_arrival $input]
        set delay     [expr {[late_arrival [[$block findInst $name] findITerm clk]] - $at_input}]
        set feed_rate [expr {max(0.0, ($at_input - [late_arrival $driver]) / [span_um $driver $mouth_x $mouth_y])}]
        set best [choose_net [dict get $arrivals $root_name] $mouth_x $mouth_y [expr {$target - $delay}] $feed_rate]
        lappend moves $input [lindex $best 0]
    }
    foreach {input net} $moves {
        $input disconnect
        $input connect $net
        if {$tap_cell ne ""} {
            lassign [driver_xy [net_driver $net]] driver_x driver_y
            [$input getInst] setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
        }
    }
}

# A long feed gets a buffer halfway, which keeps the slew at the mouth
# buffer inside the library's limit.
set feed_limit 60.0
set index 0
foreach pair $pairs {
    lassign $pair name input
    set driver [net_driver [$input getNet]]
    lassign [mouth_xy $input] mouth_x mouth_y
    set load $input
    if {$tap_cell ne ""} {
        set load [mouth_pin $input]
    }
    if {[span_um $driver $mouth_x $mouth_y] > $feed_limit} {
        lassign [driver_xy $driver] driver_x driver_y
        set x [expr {($driver_x + $mouth_x) / 2.0 / $dbu}]
        set y [expr {($driver_y + $mouth_y) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $mouth_cell -load_pins [get_pins [sta_name $load]] \
            -location [list $x $y] -buffer_name macro_clock_feed_$index -net_name macro_clock_feed_$index
    }
    incr index
}

estimate_parasitics -placement
foreach pair $pairs {
    lassign $pair name input
    puts [format "Macro clocks: %s on %s arrives at %.1f ps, target %.1f ps" $name [[$input getNet] getName] \
              [late_arrival [[$block findInst $name] findITerm clk]] $target]
}
