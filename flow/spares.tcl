# ----------------------------------------------------------------------------
# spares.tcl
# Spare-cell clusters placed after global placement
# ----------------------------------------------------------------------------

# Each cluster is a block of fixed, untouchable cells on free sites of its
# domain's rows, with its own tie cells. Every spare output rests at 0:
# inputs of non-inverting gates are tied low and those of inverting gates
# high. The spare flops have D, SI, SE and CLK tied low, so they draw no
# clock power and stay off the scan chains.

set started [clock milliseconds]
set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster content
# ----------------------------------------------------------------------------

# The kinds follow the release 1.1 ECO, whose 452 gates were two thirds
# AO/OA gates (OA332, AO32, AO332 the most), then inverters, AND/OR and
# NAND/NOR. It used only two full adders, so no adder is kept spare. The
# last column names the inputs tied high (* for all).
set kinds {
    inv    INVx1_ASAP7_75t_L     4  *
    nand2  NAND2x1_ASAP7_75t_L   2  *
    nor2   NOR2x1_ASAP7_75t_L    2  *
    and2   AND2x2_ASAP7_75t_L    2  {}
    or2    OR2x2_ASAP7_75t_L     2  {}
    and4   AND4x1_ASAP7_75t_L    1  {}
    aoi21  AOI21x1_ASAP7_75t_L   1  *
    oai21  OAI21x1_ASAP7_75t_L   1  *
    ao21   AO21x1_ASAP7_75t_L    1  {}
    oa211  OA211x2_ASAP7_75t_L   1  {}
    ao221  AO221x1_ASAP7_75t_L   1  {}
    ao22   AO22x1_ASAP7_75t_L    1  {}
    ao32   AO32x1_ASAP7_75t_L    2  {}
    ao332  AO332x1_ASAP7_75t_L   1  {}
    oa332  OA332x1_ASAP7_75t_L   2  {}
    xor2   XOR2x2_ASAP7_75t_L    1  {}
    xnor2  XNOR2x2_ASAP7_75t_L   1  B
    buf    BUFx4_ASAP7_75t_L     1  {}
    sdfh   SDFHx1_ASAP7_75t_L    2  {}
}
set tie_low    [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high   [$db findMaster TIEHIx1_ASAP7_75t_L]
set tie_fanout 16

# Cells of one cluster as {label master {low pins} {high pins}}
set cells {}
set low_pins  0
set high_pins 0
foreach {label name count high} $kinds {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "Spares: no master $name"
    }
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend inputs [$mterm getName]
        }
    }
    set lows  {}
    set highs {}
    foreach pin $inputs {
        if {$high eq "*" || $pin in $high} {
            lappend highs $pin
        } else {
            lappend lows $pin
        }
    }
    for {set copy 1} {$copy <= $count} {incr copy} {
        lappend cells [list ${label}_$copy $master $lows $highs]
        incr low_pins  [llength $lows]
        incr high_pins [llength $highs]
    }
}
set low_ties  [expr {max(1, ($low_pins + $tie_fanout - 1) / $tie_fanout)}]
set high_ties [expr {max(1, ($high_pins + $tie_fanout - 1) / $tie_fanout)}]
for {set tie 0} {$tie < $low_ties} {incr tie} {
    lappend cells [list tielo_$tie $tie_low {} {}]
}
for {set tie 0} {$tie < $high_ties} {incr tie} {
    lappend cells [list tiehi_$tie $tie_high {} {}]
}
set cluster_size [llength $cells]

# ----------------------------------------------------------------------------
# Rows, fixed cells and keep-outs
# ----------------------------------------------------------------------------

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_y0    [[$block getCoreArea] yMin]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {([$box yMin] - $core_y0) / $row_height}] \
        [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Taps and other fixed cells by row, and the design's cells by 2.16 um bin
# for the local density that global placement left.
set bin        [expr {8 * $site_width}]
set fixed      {}
set occupancy  {}
set placed     0
set registers  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend fixed [expr {($y - $core_y0) / $row_height}] [list [$box xMin] [$box xMax]]
        }
    }
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
    dict incr occupancy $key [expr {[$box dx] * [$box dy]}]
    if {[physical_only $master]} {
        continue
    }
    incr placed
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lassign [$inst getLocation] x y
        set domain [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "PD_PIX" ? "PD_PIX" : "ALWAYS_ON"}]
        lappend registers [list $x $y $domain]
    }
}

set keep_outs {}
set margin [expr {round(1.0 * $dbu)}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# ----------------------------------------------------------------------------
# Candidate sites
# ----------------------------------------------------------------------------

# A cluster fills rows of a fixed width from the south, skipping fixed
# cells. The site is refused if a row is missing or cut, or the block
# meets a keep-out or leaves its region.
set block_width [expr {100 * $site_width}]

proc fill_cluster {x0 row0 region_box} {
    global rows fixed cells block_width row_height core_y0 keep_outs margin
    set x1 [expr {$x0 + $block_width}]
    if {$x0 < [$region_box xMin] + $margin || $x1 > [$region_box xMax] - $margin} {
        return {}
    }
    set spots {}
    set row $row0
    set index 0
    while {$index < [llength $cells]} {
        set y [expr {$core_y0 + $row * $row_height}]
        if {$y < [$region_box yMin] || $y + $row_height > [$region_box yMax] || ![dict exists $rows $row]} {
            return {}
        }
        set orient ""
        foreach span [dict get $rows $row] {
            lassign $span left right row_orient
            if {$left <= $x0 && $right >= $x1} {
                set orient $row_orient
            }
        }
        if {$orient eq ""} {
            return {}
        }
        set taken [expr {[dict exists $fixed $row] ? [dict get $fixed $row] : {}}]
        set x $x0
        while {$index < [llength $cells]} {
            set width [[lindex $cells $index 1] getWidth]
            foreach span $taken {
                lassign $span left right
                if {$x < $right && $left < $x + $width} {
                    set x $right
                }
            }
            if {$x + $width > $x1} {
                break
            }
            lappend spots [list $x $y $orient]
            incr x $width
            incr index
        }
        incr row
    }
    set y1 [expr {$core_y0 + $row * $row_height}]
    foreach box $keep_outs {
        lassign $box left bottom right top
        if {$x0 < $right && $left < $x1 && [lindex $spots 0 1] < $top && $bottom < $y1} {
            return {}
        }
    }
    return $spots
}

proc density {x0 y0 x1 y1} {
    global bin occupancy
    set used 0
    set bins 0
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin + 1} {incr i} {
        for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin + 1} {incr j} {
            incr bins
            if {[dict exists $occupancy [list $i $j]]} {
                incr used [dict get $occupancy [list $i $j]]
            }
        }
    }
    return [expr {double($used) / ($bins * $bin * $bin)}]
}

set x_pitch   [expr {40 * $site_width}]
set row_pitch 12
set sites     {}
foreach domain {PD_PIX ALWAYS_ON} {
    set region_box [lindex [[$block findRegion $domain] getBoundaries] 0]
    set row_count  [expr {([$region_box yMax] - $core_y0) / $row_height}]
    for {set x [$region_box xMin]} {$x < [$region_box xMax]} {incr x $x_pitch} {
        for {set row 0} {$row < $row_count} {incr row $row_pitch} {
            set spots [fill_cluster $x $row $region_box]
            if {$spots eq {}} {
                continue
            }
            set y0 [lindex $spots 0 1]
            set y1 [expr {[lindex $spots end 1] + $row_height}]
            set x1 [expr {$x + $block_width}]
            lappend sites [list $domain [expr {($x + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
                               [density $x $y0 $x1 $y1] $spots [list $x $y0 $x1 $y1]]
        }
    }
}

# ----------------------------------------------------------------------------
# Registers near each site
# ----------------------------------------------------------------------------

# Global placement leaves a few registers over the macros or in the
# channels, where legalization cannot keep them. Such a register is counted
# at the nearest site of its domain, which is about where it will land.
proc in_keep_out {x y} {
    foreach box $::keep_outs {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return 1
        }
    }
    return 0
}

set displaced 0
for {set index 0} {$index < [llength $registers]} {incr index} {
    lassign [lindex $registers $index] x y domain
    if {![in_keep_out $x $y]} {
        continue
    }
    set best Inf
    foreach site $sites {
        lassign $site site_domain cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$site_domain eq $domain && $distance < $best} {
            set best $distance
            lset registers $index [list $cx $cy $domain]
        }
    }
    incr displaced
}

set bucket  [expr {10 * $dbu}]
set buckets {}
for {set index 0} {$index < [llength $registers]} {incr index} {
    lassign [lindex $registers $index] x y domain
    dict lappend buckets [list $domain [expr {$x / $bucket}] [expr {$y / $bucket}]] $index
}

set reach      [expr {50.0 * $dbu}]
set candidates {}
foreach site $sites {
    lassign $site domain cx cy
    set near {}
    set bx [expr {$cx / $bucket}]
    set by [expr {$cy / $bucket}]
    for {set i [expr {$bx - 6}]} {$i <= $bx + 6} {incr i} {
        for {set j [expr {$by - 6}]} {$j <= $by + 6} {incr j} {
            if {![dict exists $buckets [list $domain $i $j]]} {
                continue
            }
            foreach index [dict get $buckets [list $domain $i $j]] {
                lassign [lindex $registers $index] rx ry
                set distance [expr {abs($rx - $cx) + abs($ry - $cy)}]
                if {$distance <= $reach} {
                    lappend near $index $distance
                }
            }
        }
    }
    if {$near ne {}} {
        lappend candidates [linsert $site 5 $near]
    }
}

# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------

# Greedy cover: the site that brings the most registers within the radius
# is taken, preferring sites under the room limit and then the emptiest.
# Every register is first covered within 45 um, which leaves 5 um of the
# 50 um rule to legalization. More clusters then cover within 35 um, then
# 25 um, until the spares reach their share of the placed cells.
set share      0.015
set room_limit 0.70
set wanted     [expr {round($share * $placed / $cluster_size)}]
set nearest    [lrepeat [llength $registers] Inf]
set chosen     {}

# Clusters keep 2 um apart
proc clashes {index} {
    global candidates chosen dbu
    set gap [expr {2 * $dbu}]
    lassign [lindex $candidates $index 6] x0 y0 x1 y1
    foreach other $chosen {
        lassign [lindex $candidates $other 6] left bottom right top
        if {$x0 < $right + $gap && $left < $x1 + $gap && $y0 < $top + $gap && $bottom < $y1 + $gap} {
            return 1
        }
    }
    return 0
}

proc gain {candidate radius} {
    global nearest
    set count 0
    foreach {index distance} [lindex $candidate 5] {
        if {$distance <= $radius && [lindex $nearest $index] > $radius} {
            incr count
        }
    }
    return $count
}

set cover [expr {45.0 * $dbu}]
foreach radius [list $cover [expr {35.0 * $dbu}] [expr {25.0 * $dbu}]] {
    set first [expr {$radius == $cover}]
    set bounds {}
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        if {[clashes $index]} {
            continue
        }
        set candidate [lindex $candidates $index]
        set roomy [expr {[lindex $candidate 3] <= $room_limit}]
        lappend bounds [list [gain $candidate $radius] $roomy [expr {-[lindex $candidate 3]}] $index]
    }
    while {$first || [llength $chosen] < $wanted} {
        set bounds [lsearch -all -inline -not -exact -index 0 $bounds 0]
        if {[llength $bounds] == 0} {
            break
        }
        set bounds [lsort -decreasing -real -index 2 $bounds]
        set bounds [lsort -decreasing -integer -index 1 [lsort -decreasing -integer -index 0 $bounds]]
        lassign [lindex $bounds 0] bound roomy order index
        if {[clashes $index]} {
            set bounds [lrange $bounds 1 end]
            continue
        }
        set count [gain [lindex $candidates $index] $radius]
        if {$count < $bound} {
            lset bounds 0 0 $count
            continue
        }
        lappend chosen $index
        set bounds [lrange $bounds 1 end]
        foreach {register distance} [lindex $candidates $index 5] {
            if {$distance < [lindex $nearest $register]} {
                lset nearest $register $distance
            }
        }
    }
}

set uncovered 0
foreach distance $nearest {
    if {$distance > $cover} {
        incr uncovered
    }
}
if {$uncovered > 0} {
    error "Spares: $uncovered registers have no cluster site within 45 um"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set vss [$block findNet VSS]
set chosen [lsort -integer -index 1 [lsort -integer -index 2 [lmap index $chosen {lindex $candidates $index}]]]
set counts {PD_PIX 0 ALWAYS_ON 0}
set number 0
foreach candidate $chosen {
    lassign $candidate domain cx cy room spots
    set group  [lindex [[$block findRegion $domain] getGroups] 0]
    set supply [$block findNet [expr {$domain eq "PD_PIX" ? "VDD_PIX" : "VDD"}]]

    set insts {}
    foreach cell $cells spot $spots {
        lassign $cell label master
        lassign $spot x y orient
        set inst [odb::dbInst_create $block $master spare_${number}_$label]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $group addInst $inst
        foreach {pin net} [list VDD $supply VSS $vss] {
            set iterm [$inst findITerm $pin]
            $iterm connect $net
            $iterm setSpecial
        }
        dict set insts $label $inst
    }

    # Tie nets, each loaded with at most the fanout limit
    set nets {}
    foreach level {low high} {
        set pins {}
        foreach cell $cells {
            lassign $cell label master lows highs
            foreach pin [expr {$level eq "low" ? $lows : $highs}] {
                lappend pins [[dict get $insts $label] findITerm $pin]
            }
        }
        set ties [expr {$level eq "low" ? $low_ties : $high_ties}]
        set output [expr {$level eq "low" ? "L" : "H"}]
        set prefix [expr {$level eq "low" ? "tielo" : "tiehi"}]
        for {set tie 0} {$tie < $ties} {incr tie} {
            set net [odb::dbNet_create $block spare_${number}_${level}_$tie]
            lappend nets $net
            [[dict get $insts ${prefix}_$tie] findITerm $output] connect $net
            foreach iterm [lrange $pins [expr {$tie * [llength $pins] / $ties}] [expr {($tie + 1) * [llength $pins] / $ties - 1}]] {
                $iterm connect $net
            }
        }
    }

    # Untouchable only once connected, because odb refuses to connect them
    foreach inst [dict values $insts] {
        $inst setDoNotTouch 1
    }
    foreach net $nets {
        $net setDoNotTouch 1
    }
    dict incr counts $domain
    incr number
}

set worst {PD_PIX 0 ALWAYS_ON 0}
foreach register $registers distance $nearest {
    set domain [lindex $register 2]
    dict set worst $domain [expr {max([dict get $worst $domain], $distance)}]
}
puts [format "Spares: %d clusters (%d pixel, %d always-on) of %d cells, %d cells or %.2f%% of %d placed" \
          $number [dict get $counts PD_PIX] [dict get $counts ALWAYS_ON] $cluster_size \
          [expr {$number * $cluster_size}] [expr {100.0 * $number * $cluster_size / $placed}] $placed]
puts [format "Spares: worst register distance %.1f um pixel, %.1f um always-on (%d registers over keep-outs), placed in %.1f s" \
          [expr {[dict get $worst PD_PIX] / double($dbu)}] [expr {[dict get $worst ALWAYS_ON] / double($dbu)}] $displaced \
          [expr {([clock milliseconds] - $started) / 1000.0}]]
