# ----------------------------------------------------------------------------
# pdn_seam.tcl
# Ground straps joined across the domain seam
# ----------------------------------------------------------------------------

# Each domain's grid stops at its own edge, which leaves VSS in two pieces.
# Every M8 VSS strap of the pixel grid is run on to the always-on strap at
# the same height, so the ground is one net in metal. VDD and VDD_PIX stay
# apart at the seam.

set block [ord::get_db_block]
set vss   [$block findNet VSS]
set m8    [[[ord::get_db] getTech] findLayer M8]
set seam  [lindex [[$block findRegion PD_PIX] getBoundaries] 0]

set west {}
set east {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} {
            continue
        }
        set key [list [$box yMin] [$box yMax]]
        if {[$box xMax] <= [$seam xMax]} {
            dict set west $key [$box xMax]
        } else {
            dict set east $key [$box xMin]
        }
    }
}

set bridge [odb::dbSWire_create $vss ROUTED]
set joined 0
dict for {key x0} $west {
    if {![dict exists $east $key]} {
        continue
    }
    lassign $key y0 y1
    odb::dbSBox_create $bridge $m8 $x0 $y0 [dict get $east $key] $y1 STRIPE
    incr joined
}

puts "Ground seam: $joined M8 VSS straps joined across the seam"
