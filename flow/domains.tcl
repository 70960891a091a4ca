# ----------------------------------------------------------------------------
# domains.tcl
# Domain membership and cell supplies of added cells
# ----------------------------------------------------------------------------

# Cells that the flow adds (taps, buffers, repairs) join no group, so each
# one joins the domain whose region holds it, before legalization could
# move it across the seam. add_global_connection -region leaves such cells
# on the first rule's net without a message, so supplies are connected here
# from the groups and counted.

proc region_of {inst} {
    set bounds [$inst getBBox]
    set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    foreach region [[ord::get_db_block] getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return $region
        }
    }
    return NULL
}

proc join_domains {} {
    set joined 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL" || ![$inst isPlaced]} {
            continue
        }
        set region [region_of $inst]
        if {$region ne "NULL"} {
            [lindex [$region getGroups] 0] addInst $inst
            incr joined
        }
    }
    puts "Domains: $joined added cells joined their domain"
}

proc connect_supplies {} {
    set block   [ord::get_db_block]
    set pixel   [$block findRegion PD_PIX]
    set vdd     [$block findNet VDD]
    set vdd_pix [$block findNet VDD_PIX]
    set vss     [$block findNet VSS]
    set counts  {VDD 0 VDD_PIX 0}
    foreach inst [$block getInsts] {
        set power [$inst findITerm VDD]
        if {$power eq "NULL"} {
            continue
        }
        if {[$inst getGroup] ne "NULL"} {
            set region [[$inst getGroup] getRegion]
        } elseif {[$inst isPlaced]} {
            set region [region_of $inst]
        } else {
            set region NULL
        }
        set net [expr {$region eq $pixel ? $vdd_pix : $vdd}]
        $power connect $net
        $power setSpecial
        set ground [$inst findITerm VSS]
        if {$ground ne "NULL"} {
            $ground connect $vss
            $ground setSpecial
        }
        dict incr counts [$net getName]
    }
    puts "Supplies: [dict get $counts VDD] cells on VDD, [dict get $counts VDD_PIX] on VDD_PIX"
}
