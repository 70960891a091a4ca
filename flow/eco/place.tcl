# ----------------------------------------------------------------------------
# place.tcl
# Placement, clock and scan of the added cells
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source flow/legalize.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strip [lindex [[$block findRegion ALWAYS_ON] getBoundaries] 0]

set added    {}
set released {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend added $inst
    } else {
        dict set released $inst [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
}
puts "ECO: [llength $added] cells to place"

# ----------------------------------------------------------------------------
# Starting points
# ----------------------------------------------------------------------------

# Each added cell starts at the mean of the cells it connects to, inside
# the always-on strip. Three rounds let chains of added cells follow their
# released ends.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set start {}
for {set round 0} {$round < 3} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $released $neighbour]} {
                    lassign [center $neighbour] x y
                } elseif {[dict exists $start $neighbour]} {
                    lassign [dict get $start $neighbour] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            dict set start $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

set margin [expr {2 * $dbu}]
foreach inst $added {
    if {[dict exists $start $inst]} {
        lassign [dict get $start $inst] x y
    } else {
        set x [expr {([$strip xMin] + [$strip xMax]) / 2}]
        set y [expr {([$strip yMin] + [$strip yMax]) / 2}]
    }
    set x [expr {min(max($x, [$strip xMin] + $margin), [$strip xMax] - $margin)}]
    set y [expr {min(max($y, [$strip yMin] + $margin), [$strip yMax] - $margin)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legalization of the added cells alone
# ----------------------------------------------------------------------------

dict for {inst place} $released {
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst place} $released {
    $inst setPlacementStatus [lindex $place 3]
}

set moved 0
dict for {inst place} $released {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
        incr moved
    }
}
if {$moved > 0} {
    error "ECO: legalization moved $moved released cells"
}
set far 0
foreach inst $added {
    lassign [center $inst] x y
    if {$x < [$strip xMin] || $x > [$strip xMax]} {
        incr far
    }
}
if {$far > 0} {
    error "ECO: $far added cells lie outside the always-on strip"
}
puts "ECO: [llength $added] cells placed in the always-on strip, no released cell moved"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A new flop joins the leaf of the nearest register bank flop
set registers {}
dict for {inst place} $released {
    if {[string match {u_registers.*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend registers $inst
    }
}

set touched {}
set flops {}
foreach inst $added {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    lappend flops $inst
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach other $registers {
        lassign [center $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    dict set touched [$leaf getName] 1
    dict set neighbour_of $inst $best
}

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

proc next_scan_input {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    if {$depth < 8} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set found [next_scan_input [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
                if {$found ne "NULL"} {
                    return $found
                }
            }
        }
    }
    return NULL
}

# Each new flop goes into the chain right after a flop on its own leaf,
# so that its shift paths see no skew between leaves. Flops of one leaf
# follow each other in the order of their places.
set order [lsort -command {apply {{a b} {
    set leaf_a [[[$a findITerm CLK] getNet] getName]
    set leaf_b [[[$b findITerm CLK] getNet] getName]
    if {$leaf_a ne $leaf_b} {
        return [string compare $leaf_a $leaf_b]
    }
    return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}}} $flops]

set previous {}
foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $previous [$leaf getName]]} {
        set after [dict get $previous [$leaf getName]]
    } else {
        set after ""
        set best_distance 0
        lassign [center $inst] x y
        foreach iterm [$leaf getITerms] {
            set other [$iterm getInst]
            if {![dict exists $released $other] || [$other findITerm SI] eq "NULL"} {
                continue
            }
            if {[next_scan_input [[$other findITerm QN] getNet]] eq "NULL"} {
                continue
            }
            lassign [center $other] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$after eq "" || $distance < $best_distance} {
                set after $other
                set best_distance $distance
            }
        }
        if {$after eq ""} {
            error "ECO: no scan flop on leaf [$leaf getName] for [$inst getName]"
        }
    }
    set next_input [next_scan_input [[$after findITerm QN] getNet]]
    set shift_net  [$next_input getNet]
    $next_input disconnect
    [$inst findITerm SI] connect $shift_net
    $next_input connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$after findITerm SE] getNet]
    foreach net [list $shift_net [[$inst findITerm QN] getNet] [[$after findITerm SE] getNet]] {
        dict set touched [$net getName] 1
    }
    dict set previous [$leaf getName] $inst
    puts "ECO: [$inst getName] on [$leaf getName] after [$after getName]"
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set names [split [string trim [read [open $::env(ECO_DIR)/touched_nets.txt]]] \n]
foreach name $names {
    dict set touched $name 1
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
set cleared 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO: wires of $cleared changed nets cleared"

set file [open $::env(ECO_DIR)/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

write_db $::env(ECO_DB)
