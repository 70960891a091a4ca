# ----------------------------------------------------------------------------
# place.tcl
# Port buffers placed in the domain of their pins
# ----------------------------------------------------------------------------

# Global placement keeps each domain's cells in its region, so the port
# buffers are made here rather than by the stock step and join the domain
# of their pin. They stay untouchable through global placement, because the
# timing-driven step first strips every buffer.

set block [ord::get_db_block]
set pixel [lindex [[$block findRegion PD_PIX] getGroups] 0]
set strip [lindex [[$block findRegion ALWAYS_ON] getGroups] 0]
set seam  [lindex [[$block findRegion PD_PIX] getBoundaries] 0]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

set buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    set pixel_side 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            set pin [$bterm getBBox]
            if {[$pin xMax] < [$seam xMax]} {
                set pixel_side 1
            }
        }
    }
    [expr {$pixel_side ? $pixel : $strip}] addInst $inst
    $inst setDoNotTouch 1
    incr buffers
}

puts "Port buffers: $buffers made and placed in their pins' domains"
