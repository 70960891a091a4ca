# ----------------------------------------------------------------------------
# spare_trial.tcl
# Metal-only trial of one spare buffer per domain
# ----------------------------------------------------------------------------

set reach        30.0
set slack_margin 150.0
set max_loads    8

# ----------------------------------------------------------------------------
# Design and timing
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Slow corner only, because the buffer can only take setup slack away.
foreach library $::env(TRIAL_LIBS) {
    read_liberty $library
}
set results [file rootname $::env(CHECK_DB)]
read_sdc  $results.sdc
read_spef $results.spef

proc supply_of {inst} {
    set power [$inst findITerm VDD]
    if {$power eq "NULL" || [$power getNet] eq "NULL"} {
        return none
    }
    return [[$power getNet] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc setup_slack {iterm} {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} [pin_name $iterm]]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} {
        return -Inf
    }
    return [get_property $pin slack_max]
}

# An always-on cell that reads a pixel net is an isolation clamp.
proc clamp {inst} {
    if {[supply_of $inst] ne "VDD"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [supply_of [$other getInst]] eq "VDD_PIX"} {
                return 1
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Candidate nets
# ----------------------------------------------------------------------------

# A net qualifies when it is an ordinary routed signal of one supply, with
# one driver, no port, no spare or tie, no clock or scan pin, no clamp and a
# small fanout.
proc usable_net {net supply} {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
        || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0
        || [string match spare_* [$net getName]]} {
        return 0
    }
    set drivers 0
    set loads   0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]
            || [supply_of $inst] ne $supply || [$inst isDoNotTouch]
            || $pin in {CLK GCLK SE SI ENA}
            || [regexp {^(ICG|TIE)} [[$inst getMaster] getName]]} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
            if {[clamp $inst]} {
                return 0
            }
        }
    }
    return [expr {$drivers == 1 && $loads >= 1 && $loads <= $::max_loads}]
}

# Nearest load pin, with its driver, within reach of the spare and with
# setup slack to spare. A buffer is no load worth a spare buffer.
proc pick_load {spare} {
    set supply [supply_of $spare]
    set best {}
    set seen {}
    foreach inst [$::block getInsts] {
        if {[distance $inst $spare] > $::reach || [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            set name [$net getName]
            if {![dict exists $seen $name]} {
                dict set seen $name [usable_net $net $supply]
            }
            if {![dict get $seen $name]} {
                continue
            }
            set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
            if {[distance [$driver getInst] $spare] > $::reach} {
                continue
            }
            set slack [setup_slack $iterm]
            if {$slack < $::slack_margin} {
                continue
            }
            set length [expr {[distance $inst $spare] + [distance [$driver getInst] $spare]}]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $iterm $slack]
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Spare buffers
# ----------------------------------------------------------------------------

# The first cluster of each supply, in cluster order, that has a usable load
set choices {}
foreach supply {VDD_PIX VDD} {
    set buffers {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)_buf_1$} [$inst getName]  -> cluster] && [supply_of $inst] eq $supply} {
            lappend buffers [list $cluster $inst]
        }
    }
    set found 0
    foreach entry [lsort -integer -index 0 $buffers] {
        set spare [lindex $entry 1]
        set best  [pick_load $spare]
        if {$best ne ""} {
            lappend choices [list $spare {*}[lrange $best 1 end]]
            set found 1
            break
        }
    }
    if {!$found} {
        puts "Spare trial: no spare buffer on $supply has a usable load within $reach um"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Metal-only rewiring
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.0

global_route -start_incremental

set changed {}
foreach choice $choices {
    lassign $choice spare load slack
    set input  [$spare findITerm A]
    set output [$spare findITerm Y]
    set net    [$load getNet]
    set tie    [$input getNet]
    set driven [odb::dbNet_create $block "[$spare getName]_y"]

    # odb refuses to reconnect a pin of an untouchable cell or net, so the
    # spare and its tie net are released for the edit and kept again after.
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $net
    $load disconnect
    $load connect $driven
    $output connect $driven
    $tie setDoNotTouch 1
    $spare setDoNotTouch 1

    puts [format "Spare trial: %s (%s, %s) now drives %s from net %s through net %s, slack %.1f ps before" \
              [$spare getName] [[$spare getMaster] getName] [supply_of $spare] [pin_name $load] \
              [$net getName] [$driven getName] $slack]
    puts "Spare trial: [$spare getName]/A left tie net [$tie getName]"
    lappend changed $net $tie $driven
}

foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report [file rootname $::env(TRIAL_DB)]_drc.rpt
set route_args {-droute_end_iter 64 -verbose 1}
if {[info exists ::env(DETAILED_ROUTE_ARGS)] && $::env(DETAILED_ROUTE_ARGS) ne ""} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
}
detailed_route -output_drc $drc_report {*}$route_args

set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
}

set unrouted {}
foreach net $changed {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

write_db $::env(TRIAL_DB)
write_def $::env(TRIAL_DEF)

puts "Spare trial: cells changed [lsort -unique [lmap choice $choices {[lindex $choice 0] getName}]]"
puts "Spare trial: nets changed [lsort -unique [lmap net $changed {$net getName}]]"
puts "Spare trial: $violations routing violations, [llength $unrouted] changed nets unrouted $unrouted"
if {$violations > 0 || [llength $unrouted] > 0} {
    exit 1
}
