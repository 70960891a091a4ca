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

# ----------------------------------------------------------------------------
# Cells added by the tree and repairs
# ----------------------------------------------------------------------------

# Synthesized cells keep their domain by name. A cell that the flow added
# takes its domain from the logic around it: behind a pixel driver it must
# be on VDD_PIX, so that no always-on input floats while the rail is off.
# Behind an always-on driver it must be always-on once it drives always-on
# logic, and may stay in either domain where it drives pixel logic alone.
# A cell with drivers in both domains that drives always-on logic has taken
# the place of a clamp, which repair may rebuild under a new name, and stays
# always-on.

proc is_added {inst} {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        return 0
    }
    return [expr {![regexp {^(\\?u_|\\?_|input|output)} $name]}]
}

proc port_domain {bterm} {
    set seam [lindex [[[ord::get_db_block] findRegion PD_PIX] getBoundaries] 0]
    set box  [$bterm getBBox]
    return [expr {[$box xMax] < [$seam xMax] ? "PD_PIX" : "ALWAYS_ON"}]
}

proc fixed_domain {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        return ""
    }
    return [[$group getRegion] getName]
}

# Domains of the cells and ports that drive an added cell, through other
# added cells.
proc driver_domains {inst} {
    if {[dict exists $::driver_memo $inst]} {
        return [dict get $::driver_memo $inst]
    }
    dict set ::driver_memo $inst {}
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend found [port_domain $bterm]
            }
        }
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set driver [$other getInst]
            if {[is_added $driver]} {
                lappend found {*}[driver_domains $driver]
            } else {
                lappend found [fixed_domain $driver]
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::driver_memo $inst $found
    return $found
}

# Domains of the cells and ports that an added cell drives, through other
# added cells.
proc load_domains {inst} {
    if {[dict exists $::load_memo $inst]} {
        return [dict get $::load_memo $inst]
    }
    dict set ::load_memo $inst {}
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend found [port_domain $bterm]
        }
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} {
                continue
            }
            set load [$other getInst]
            if {[is_added $load]} {
                lappend found {*}[load_domains $load]
            } else {
                lappend found [fixed_domain $load]
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::load_memo $inst $found
    return $found
}

# Each added cell joins the group of its domain. A cell on the wrong side
# of the seam is moved just across it, and legalization finds its site.
proc place_added_cells {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set ::driver_memo {}
    set ::load_memo   {}
    set boxes  {}
    set groups {}
    foreach name {PD_PIX ALWAYS_ON} {
        set region [$block findRegion $name]
        dict set boxes  $name [lindex [$region getBoundaries] 0]
        dict set groups $name [lindex [$region getGroups] 0]
    }
    set pixel_x1  [[dict get $boxes PD_PIX] xMax]
    set strip_x0  [[dict get $boxes ALWAYS_ON] xMin]
    set strip_x1  [[dict get $boxes ALWAYS_ON] xMax]
    set margin    [expr {round(1.0 * $dbu)}]
    set counts    {PD_PIX 0 ALWAYS_ON 0 moved 0}

    foreach inst [$block getInsts] {
        if {![is_added $inst] || ![$inst isPlaced] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            continue
        }
        set drivers [driver_domains $inst]
        set loads   [load_domains $inst]
        set box     [$inst getBBox]
        set x       [expr {([$box xMin] + [$box xMax]) / 2}]
        if {"PD_PIX" in $drivers && "ALWAYS_ON" in $drivers && "ALWAYS_ON" in $loads} {
            set domain ALWAYS_ON
        } elseif {"PD_PIX" in $drivers} {
            set domain PD_PIX
        } elseif {"ALWAYS_ON" in $loads} {
            set domain ALWAYS_ON
        } else {
            set domain [expr {$x < $pixel_x1 ? "PD_PIX" : "ALWAYS_ON"}]
        }

        set width [expr {[$box xMax] - [$box xMin]}]
        lassign [$inst getLocation] left bottom
        if {$domain eq "PD_PIX" && [$box xMax] > $pixel_x1} {
            $inst setLocation [expr {$pixel_x1 - $width - $margin}] $bottom
            dict incr counts moved
        } elseif {$domain eq "ALWAYS_ON" && ([$box xMin] < $strip_x0 || [$box xMax] > $strip_x1)} {
            set left [expr {min(max($left, $strip_x0 + $margin), $strip_x1 - $width - $margin)}]
            $inst setLocation $left $bottom
            dict incr counts moved
        }

        set group [$inst getGroup]
        if {$group ne "NULL" && $group ne [dict get $groups $domain]} {
            $group removeInst $inst
        }
        if {[$inst getGroup] eq "NULL"} {
            [dict get $groups $domain] addInst $inst
        }
        dict incr counts $domain
    }
    puts [format "Domains: added cells %d pixel, %d always-on, %d moved across the seam" \
              [dict get $counts PD_PIX] [dict get $counts ALWAYS_ON] [dict get $counts moved]]
}
