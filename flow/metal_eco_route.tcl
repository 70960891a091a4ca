# ----------------------------------------------------------------------------
# metal_eco_route.tcl
# New wires of a metal-only change, routed around held wiring
# ----------------------------------------------------------------------------

# The router moves wires of other nets to make way, and a net whose pins
# change is routed anew on every layer it used. So the new wires are routed
# in a scratch copy in which every wire near the change is an obstruction:
# each spare input that joins a net gets a link to the nearest pin of that
# net, and each new net is routed whole. flow/metal_eco_splice.py then adds
# them to the start layout's wiring. Nothing of this session is kept but its
# DEF (METAL_ECO_ROUTES) and the pins that leave their nets (METAL_ECO_PINS).

read_db $::env(METAL_ECO_START)
set_thread_count $::env(NUM_CORES)
set report [open $::env(METAL_ECO_REPORT) w]
source flow/metal_eco_edits.tcl

# ----------------------------------------------------------------------------
# Pins that leave their nets
# ----------------------------------------------------------------------------

proc pin_layers {iterm} {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    return [lsort -unique $layers]
}

set handle [open $::env(METAL_ECO_PINS) w]
foreach entry $lost {
    lassign $entry net_name iterm
    set box [$iterm getBBox]
    puts $handle [list $net_name [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join [pin_layers $iterm] ,]]
}
close $handle

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# Links: each spare input that joins a net runs to the nearest other pin of
# that net
set link_pins {}
foreach entry $links {
    lassign $entry net_name spare_pin
    set best {}
    foreach iterm [[net $net_name] getITerms] {
        if {$iterm eq $spare_pin || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set length [distance [$iterm getInst] [$spare_pin getInst]]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $iterm]
        }
    }
    if {$best eq ""} {
        fail "$net_name has no pin to link [[$spare_pin getInst] getName] to"
    }
    set anchor [lindex $best 1]
    lappend link_pins [list $net_name $spare_pin $anchor]
    say [format "link %s/%s to %s/%s of %s, %.1f um" [[$spare_pin getInst] getName] [[$spare_pin getMTerm] getName] \
             [[$anchor getInst] getName] [[$anchor getMTerm] getName] $net_name [lindex $best 0]]
}

# Each new route gets a window around its pins, and the wiring in any
# window is held
set margin  [expr {int(15.0 * $dbu)}]
set windows {}
proc add_window {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    lappend ::windows [list [expr {[tcl::mathfunc::min {*}$xs] - $::margin}] \
                            [expr {[tcl::mathfunc::min {*}$ys] - $::margin}] \
                            [expr {[tcl::mathfunc::max {*}$xs] + $::margin}] \
                            [expr {[tcl::mathfunc::max {*}$ys] + $::margin}]]
}
foreach entry $link_pins {
    add_window [lrange $entry 1 2]
}
foreach net_name [dict keys $created] {
    add_window [[net $net_name] getITerms]
}
foreach window $windows {
    say "window [lmap value $window {format %.3f [expr {$value / double($dbu)}]}] um"
}

proc in_window {x0 y0 x1 y1} {
    foreach window $::windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
            return 1
        }
    }
    return 0
}

lassign $::env(METAL_ECO_LAYERS) bottom top
set_routing_layers -signal $bottom-$top
global_route -start_incremental

# Every wire in the window becomes an obstruction, and its net goes, so
# that the router can neither use nor move it
proc shape_boxes {shape} {
    set boxes {}
    if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach box [$via getBoxes] {
            lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                               [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    } else {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $boxes
}

# The wire that reaches a pin leaving its net is cut away there, so it is
# no obstruction: a via that lands on the pin's layers within the pin, or a
# wire on those layers over it
set cut {}
foreach entry $lost {
    lassign $entry net_name iterm
    dict lappend cut $net_name [list [$iterm getBBox] [pin_layers $iterm]]
}

proc inside {x y box} {
    return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

proc is_cut {net_name shape} {
    if {![dict exists $::cut $net_name]} {
        return 0
    }
    foreach entry [dict get $::cut $net_name] {
        lassign $entry box layers
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            if {[inside $x $y $box] && [[$via getBottomLayer] getName] in $layers} {
                return 1
            }
        } elseif {[[$shape getTechLayer] getName] in $layers
                  && [$shape xMax] >= [$box xMin] && [$shape xMin] <= [$box xMax]
                  && [$shape yMax] >= [$box yMin] && [$shape yMin] <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# This copy is scratch: the spares and their ties may be rewired here
foreach spare $spares {
    $spare setDoNotTouch 0
}

set held        0
set obstructions 0
set skipped      0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $created [$net getName]]} {
        continue
    }
    set bounds [$wire getBBox]
    if {![in_window [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[is_cut [$net getName] $shape]} {
            incr skipped
            continue
        }
        foreach box [shape_boxes $shape] {
            lassign $box layer x0 y0 x1 y1
            if {[in_window $x0 $y0 $x1 $y1]} {
                odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
                incr obstructions
            }
        }
    }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 0
    }
    odb::dbNet_destroy $net
    incr held
}
say "held $held nets in the window as $obstructions obstructions, $skipped shapes on pins that leave their nets cut away"

set routed {}
set index 0
foreach entry $link_pins {
    lassign $entry net_name spare_pin anchor
    set link [odb::dbNet_create $block "eco_link_[incr index]"]
    [$spare_pin getInst] setDoNotTouch 0
    [$anchor getInst] setDoNotTouch 0
    $spare_pin connect $link
    $anchor connect $link
    lappend routed [list [$link getName] $net_name]
}
foreach net_name [dict keys $created] {
    lappend routed [list $net_name $net_name]
}

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------


set drc_report [file rootname $::env(METAL_ECO_ROUTES)]_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
}

set unrouted {}
set handle [open [file rootname $::env(METAL_ECO_ROUTES)].nets w]
foreach entry $routed {
    lassign $entry route_net net_name
    if {[[net $route_net] getWire] eq "NULL"} {
        lappend unrouted $route_net
    }
    puts $handle "$route_net $net_name"
}
close $handle

write_def $::env(METAL_ECO_ROUTES)
say "$violations routing violations, [llength $unrouted] new routes unrouted $unrouted"
close $report
if {$violations > 0 || [llength $unrouted] > 0} {
    puts "Metal ECO FAILED: $violations routing violations, [llength $unrouted] new routes unrouted"
    exit 1
}
