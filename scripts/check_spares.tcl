# ----------------------------------------------------------------------------
# check_spares.tcl
# Spare-cell clusters held to their share, ties and domains
# ----------------------------------------------------------------------------

set share_low  1.0
set share_high 2.0
set reach      50.0
set tie_limit  16

set faults {}
proc fault {text} {
    lappend ::faults $text
}

source scripts/used_spares.tcl
read_db $::env(CHECK_DB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set region [lindex [[$block findRegion PD_PIX] getBoundaries] 0]

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc domain_at {x y} {
    set box $::region
    return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] ? "PD_PIX" : "ALWAYS_ON"}]
}

proc supply_of {inst} {
    set power [$inst findITerm VDD]
    if {$power eq "NULL" || [$power getNet] eq "NULL"} {
        return none
    }
    return [[$power getNet] getName]
}

# ----------------------------------------------------------------------------
# Spare and design cells
# ----------------------------------------------------------------------------

# Spares that a fix uses count as design cells.
lassign [used_spares $block] used list_faults
foreach text $list_faults {
    fault $text
}

set design    0
set registers {}
set spares    {}
set clusters  {}
set kinds     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_} $name -> cluster] || [dict exists $used $inst]} {
        incr design
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            lassign [$inst getLocation] x y
            lappend registers [list $name $x $y [domain_at {*}[centre $inst]]]
        }
        continue
    }
    if {![$inst isPlaced]} {
        fault "$name is not placed"
        continue
    }
    set domain [domain_at {*}[centre $inst]]
    lappend spares $inst
    dict lappend clusters $cluster $inst
    dict incr kinds [list [$master getName] $domain]
}

if {[llength $spares] == 0} {
    fault "no spare cells in the database"
}
# Share of the design's own placed cells
set share [expr {$design > 0 ? 100.0 * [llength $spares] / $design : 0.0}]
if {[llength $spares] > 0 && ($share < $share_low || $share > $share_high)} {
    fault [format "%d spares are %.2f%% of %d placed cells, outside %.0f to %.0f%%" \
               [llength $spares] $share $design $share_low $share_high]
}

# ----------------------------------------------------------------------------
# Kinds by domain
# ----------------------------------------------------------------------------

set masters [lsort -unique [lmap key [dict keys $kinds] {lindex $key 0}]]
set totals  {PD_PIX 0 ALWAYS_ON 0}
set lines   {}
foreach master $masters {
    set row {}
    foreach domain {PD_PIX ALWAYS_ON} {
        set count [expr {[dict exists $kinds [list $master $domain]] ? [dict get $kinds [list $master $domain]] : 0}]
        lappend row $count
        dict incr totals $domain $count
        if {$count == 0} {
            fault "no $master spare in $domain"
        }
    }
    lappend lines [format "  %-24s %8d %10d" $master {*}$row]
}

# ----------------------------------------------------------------------------
# Supplies, ties and loads
# ----------------------------------------------------------------------------

foreach inst $spares {
    set name     [$inst getName]
    set expected [expr {[domain_at {*}[centre $inst]] eq "PD_PIX" ? "VDD_PIX" : "VDD"}]
    set supply   [supply_of $inst]
    set tie      [string match TIE* [[$inst getMaster] getName]]

    if {$supply ne $expected} {
        fault "$name is on $supply, not $expected of its region"
    }
    if {![$inst isDoNotTouch] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "$name is neither dont_touch nor fixed"
    }

    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fault "$name/$pin is floating"
                continue
            }
            set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
            set driver  [lindex $drivers 0]
            if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 ||
                ![string match TIE* [[$driver getMaster] getName]]} {
                fault "$name/$pin is not driven by a tie cell alone"
            } elseif {[supply_of $driver] ne $expected} {
                fault "$name/$pin is tied from [$driver getName] on [supply_of $driver], not $expected"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [lmap other [$net getITerms] {expr {$other ne $iterm ? [$other getInst] : [continue]}}]
            if {!$tie && ([llength $loads] > 0 || [llength [$net getBTerms]] > 0)} {
                fault "$name/$pin drives [$net getName]"
            } elseif {$tie && [llength [$net getBTerms]] > 0} {
                fault "$name/$pin drives a port"
            } elseif {$tie} {
                foreach load $loads {
                    if {![string match spare_* [$load getName]]} {
                        fault "$name/$pin drives design cell [$load getName]"
                    }
                }
                if {[llength $loads] > $tie_limit} {
                    fault "$name/$pin drives [llength $loads] pins, over $tie_limit"
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Registers within reach of a cluster
# ----------------------------------------------------------------------------

set centres {}
dict for {cluster insts} $clusters {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    lappend centres [list $cx $cy [domain_at $cx $cy]]
}

set worst    {PD_PIX 0.0 ALWAYS_ON 0.0}
set farthest {PD_PIX "" ALWAYS_ON ""}
set beyond   {PD_PIX 0 ALWAYS_ON 0}
foreach register $registers {
    lassign $register name x y domain
    set best Inf
    foreach centre $centres {
        lassign $centre cx cy cluster_domain
        if {$cluster_domain eq $domain} {
            set best [expr {min($best, abs($x - $cx) + abs($y - $cy))}]
        }
    }
    set best [expr {$best / $dbu}]
    if {$best > [dict get $worst $domain]} {
        dict set worst $domain $best
        dict set farthest $domain $name
    }
    if {$best > $reach} {
        dict incr beyond $domain
    }
}
foreach domain {PD_PIX ALWAYS_ON} {
    if {[dict get $beyond $domain] > 0} {
        fault [format "%d %s registers have no %s cluster within %.0f um (worst %s um, %s)" \
                   [dict get $beyond $domain] $domain $domain $reach [dict get $worst $domain] [dict get $farthest $domain]]
    }
}

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------

set cluster_domains [lmap centre $centres {lindex $centre 2}]
puts [format "Spare cells: %d clusters (%d PD_PIX, %d ALWAYS_ON), %d cells, %.2f%% of %d placed cells" \
          [llength $centres] [llength [lsearch -all $cluster_domains PD_PIX]] \
          [llength [lsearch -all $cluster_domains ALWAYS_ON]] [llength $spares] $share $design]
puts [format "  %-24s %8s %10s" Kind PD_PIX ALWAYS_ON]
foreach line $lines {
    puts $line
}
puts [format "  %-24s %8d %10d" Total [dict get $totals PD_PIX] [dict get $totals ALWAYS_ON]]
if {[dict size $used] > 0} {
    puts "Spare cells: [dict size $used] used by a fix and counted as design cells\
          ([lsort [lmap inst [dict keys $used] {$inst getName}]])"
}
foreach domain {PD_PIX ALWAYS_ON} {
    puts [format "Spare cells: worst %s register %.1f um from a cluster (%s)" \
              $domain [dict get $worst $domain] [dict get $farthest $domain]]
}

if {[llength $faults] > 0} {
    foreach text [lrange $faults 0 29] {
        puts "Spare cells: $text"
    }
    puts "Spare cells: check FAILED, [llength $faults] faults"
    exit 1
}
puts "Spare cells: check passed"
