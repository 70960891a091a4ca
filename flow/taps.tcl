# ----------------------------------------------------------------------------
# taps.tcl
# Taps for bare rows, and every tap in its domain
# ----------------------------------------------------------------------------

source flow/domains.tcl

# tapcell skips rows under about 14 um beside a macro, which leaves the
# channels between facing macros without taps. Each row without one gets a
# tap in its middle, which covers the whole row within the 30 um rule.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
        set bounds [$inst getBBox]
        dict lappend tapped [$bounds yMin] [list [$bounds xMin] [$bounds xMax]]
    }
}

set added 0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    set y      [$bounds yMin]
    set bare   1
    if {[dict exists $tapped $y]} {
        foreach span [dict get $tapped $y] {
            lassign $span x0 x1
            if {$x0 >= [$bounds xMin] && $x1 <= [$bounds xMax]} {
                set bare 0
                break
            }
        }
    }
    if {!$bare} {
        continue
    }
    set site_width [[$row getSite] getWidth]
    set sites      [expr {([$bounds xMax] - [$bounds xMin]) / $site_width}]
    set x          [expr {[$bounds xMin] + ($sites / 2) * $site_width}]
    set tap [odb::dbInst_create $block $master "TAP_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added
}

puts "Taps: $added bare rows given a tap"

# Global placement refuses cells that belong to no region, fixed ones too.
join_domains
