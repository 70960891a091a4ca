# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

# One chain a scan_in port. The last takes the always-on clk flops, the
# three before it the always-on axi_clk flops and the rest, 17 in the
# releases, the pixel domain. In the netlist each scan_in still
# drives its own scan_out path (through a clamp for the pixel chains). The
# chain is cut into that path: its first flop reads the scan_in net and its
# last flop drives what scan_in drove before. Reset synchronizer stages
# have asynchronous inputs and no scan twin, so they are never on a chain.

set block [ord::get_db_block]

# Follows a clock pin back through buffers and clock gates to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The net that a scan input drives, past the port buffer.
proc scan_input_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
        set loads [lsearch -all -inline -not -exact [$net getITerms] {}]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops top down in bands four rows high, alternating east and west.
proc serpentine {flops} {
    set band 1080
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {-($y / $band)}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Cuts an ordered list into count pieces of nearly equal length.
proc split_even {items count} {
    set pieces {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last  [expr {($part + 1) * $total / $count - 1}]
        lappend pieces [lrange $items $first $last]
    }
    return $pieces
}

# ----------------------------------------------------------------------------
# Flops by chain group
# ----------------------------------------------------------------------------

set pixel    {}
set register {}
set core     {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match {u_pixel.*} [$inst getName]]} {
        lappend pixel $inst
    } elseif {[clock_port [$inst findITerm CLK]] eq "axi_clk"} {
        lappend register $inst
    } else {
        lappend core $inst
    }
}

# Pixel flops go into slices by x, each slice a serpentine.
set chain_count  [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set pixel_chains [expr {$chain_count - 4}]
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $pixel {list [lindex [centre $inst] 0] $inst}]] {lindex $entry 1}]
set chains {}
foreach slice [split_even $by_x $pixel_chains] {
    lappend chains [serpentine $slice]
}
foreach piece [split_even [serpentine $register] 3] {
    lappend chains $piece
}
lappend chains [serpentine $core]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set input [scan_input_net "scan_in\[$chain\]"]

    set loads {}
    foreach iterm [$input getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set ports {}
    foreach bterm [$input getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ports $bterm
        }
    }

    set previous $input
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_chain_${chain}_[llength $lengths]_[$inst getId]"]
        }
        set previous [$output getNet]
    }

    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $previous
    }
    foreach bterm $ports {
        $bterm disconnect
        $bterm connect $previous
    }
    lappend lengths [llength $flops]
}

puts "Scan chains: lengths $lengths"
