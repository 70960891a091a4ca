# ----------------------------------------------------------------------------
# scan_order.tcl
# Scan chains reordered along the clock tree
# ----------------------------------------------------------------------------

# Stitching by location puts neighbours on different clock leaves, and the
# skew between leaves then costs hold buffers on the shift paths. Once the
# tree stands, each chain keeps its flops and its last flop, and is
# reordered by clock gate, then by leaf, then by location, so that most
# flops take their scan input from a flop on the same leaf.

set block [ord::get_db_block]

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The scan input behind a net, looked for through buffers and inverters.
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

# The net that a scan input port drives, past its buffers.
proc port_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# Leaf net of a flop's clock pin, and the clock gate or port above it.
proc clock_leaf {inst} {
    return [[$inst findITerm CLK] getNet]
}

proc clock_gate {leaf} {
    set net $leaf
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return [$net getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders points top down in bands four rows high, alternating east and west.
proc serpentine {keyed} {
    set band 1080
    set sorted {}
    foreach entry $keyed {
        lassign [lindex $entry 0] x y
        set row [expr {-($y / $band)}]
        lappend sorted [list $row [expr {$row % 2 == 0 ? $x : -$x}] [lindex $entry 1]]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $sorted]] {lindex $entry 2}]
}

proc mean_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set input [port_net "scan_in\[$chain\]"]
    set flops {}
    set net $input
    while {[set iterm [next_scan_input $net]] ne "NULL"} {
        set inst [$iterm getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    lappend chains [list $input $flops]
}

# ----------------------------------------------------------------------------
# Order by gate, leaf and location
# ----------------------------------------------------------------------------

set hops_before 0
set hops_after  0
set lengths     {}
set dead        {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] input flops
    set last [lindex $flops end]

    set previous ""
    foreach inst $flops {
        if {$previous ne "" && [clock_leaf $previous] ne [clock_leaf $inst]} {
            incr hops_before
        }
        set previous $inst
    }

    # Leaves by gate, gates and leaves in serpentine order of their centres
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [clock_leaf $inst] $inst
    }
    set gates [dict create]
    dict for {leaf members} $leaves {
        dict lappend gates [clock_gate $leaf] $leaf
    }
    set gate_keys {}
    dict for {gate gate_leaves} $gates {
        set members {}
        foreach leaf $gate_leaves {
            lappend members {*}[dict get $leaves $leaf]
        }
        lappend gate_keys [list [mean_centre $members] $gate]
    }

    # The last flop's gate and leaf go last, and the last flop ends the chain.
    set last_leaf [clock_leaf $last]
    set last_gate [clock_gate $last_leaf]
    set order {}
    foreach gate [concat [lsearch -all -inline -not -exact [serpentine $gate_keys] $last_gate] [list $last_gate]] {
        set leaf_keys {}
        foreach leaf [dict get $gates $gate] {
            lappend leaf_keys [list [mean_centre [dict get $leaves $leaf]] $leaf]
        }
        set leaf_order [serpentine $leaf_keys]
        if {$gate eq $last_gate} {
            set leaf_order [concat [lsearch -all -inline -not -exact $leaf_order $last_leaf] [list $last_leaf]]
        }
        foreach leaf $leaf_order {
            set members [lsearch -all -inline -not -exact [dict get $leaves $leaf] $last]
            set flop_order [serpentine [lmap inst $members {list [centre $inst] $inst}]]
            if {$leaf eq $last_leaf} {
                lappend flop_order $last
            }
            lappend order {*}$flop_order
        }
    }
    if {[llength $order] != [llength $flops] || [lindex $order end] ne $last} {
        error "scan order: chain $chain lost flops while reordering"
    }

    # Restitch the scan inputs, leaving buffers that fed only scan inputs dead
    set previous $input
    set previous_inst ""
    foreach inst $order {
        set si [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        $si connect $previous
        lappend dead $old
        if {$previous_inst ne "" && [clock_leaf $previous_inst] ne [clock_leaf $inst]} {
            incr hops_after
        }
        set previous [[$inst findITerm QN] getNet]
        set previous_inst $inst
    }
    lappend lengths [llength $order]
}

# ----------------------------------------------------------------------------
# Buffers left without loads
# ----------------------------------------------------------------------------

set removed 0
while {[llength $dead] > 0} {
    set next {}
    foreach net [lsort -unique $dead] {
        if {[catch {$net getName}]} {
            continue
        }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lappend next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    set dead $next
}

puts "Scan order: lengths $lengths"
puts "Scan order: $hops_before leaf changes along the chains before, $hops_after after, $removed buffers removed"
