# ----------------------------------------------------------------------------
# macros.tcl
# Line-buffer macros in facing pairs along the north edge
# ----------------------------------------------------------------------------

# The macros stand upright in one row flush with the north edge of the
# core, from its west end. The west macro of each pair is mirrored (MY), so
# both pin edges face a shared channel, and the pairs stand back to back.
# Read, write and address buses run in the channels, which take only
# buffers. Placement ignores soft blockages and fills the channels with
# logic near the macro pins, so each channel also gets a hard blockage
# clear of the end caps of its rows, which is removed once placement is done.

set channel_width 12.0
set pair_gap      2.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros in the order of their line memory index
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] &&
        [regexp {u_memory\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        lappend macros [list $index $inst]
    }
}
set macros [lsort -integer -index 0 $macros]

set master [[lindex $macros 0 1] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pair_pitch [expr {2.0 * $width + $channel_width + $pair_gap}]
# place_macro puts the pins on the M4 tracks, a 48 nm grid in y, which the
# rows' 270 nm grid never meets at 166.6 um below the core edge. The row is
# set on the track just below, so it ends within 48 nm of the edge.
set row_y0 [expr {0.048 * floor(($core_y1 - $height) / 0.048 + 1e-6)}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

foreach entry $macros {
    lassign $entry index inst
    set pair [expr {$index / 2}]
    set west [expr {$core_x0 + $pair * $pair_pitch}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $west $row_y0] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] \
            -location [list [expr {$west + $width + $channel_width}] $row_y0] -orientation R0
    }
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channels and gaps
# ----------------------------------------------------------------------------

set tap_width  [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set inset      [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) + 2 * $tap_width}]
set pair_count [expr {([llength $macros] + 1) / 2}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set west [expr {$core_x0 + $pair * $pair_pitch}]

    set channel_x0 [expr {round(($west + $width) * $dbu)}]
    set channel_x1 [expr {round(($west + $width + $channel_width) * $dbu)}]
    set channel [odb::dbBlockage_create $block $channel_x0 [expr {round($row_y0 * $dbu)}] $channel_x1 [$core yMax]]
    $channel setSoft
    odb::dbBlockage_create $block [expr {$channel_x0 + $inset}] [expr {round($row_y0 * $dbu)}] \
        [expr {$channel_x1 - $inset}] [$core yMax]

    if {$pair < $pair_count - 1} {
        odb::dbBlockage_create $block \
            [expr {round(($west + 2.0 * $width + $channel_width) * $dbu)}] [expr {round($row_y0 * $dbu)}] \
            [expr {round(($west + $pair_pitch) * $dbu)}] [$core yMax]
    }
}

# ----------------------------------------------------------------------------
# Pocket
# ----------------------------------------------------------------------------

# A layout may keep logic out of the pocket between the macro row and the
# seam (POCKET_KEEPOUT = 1), as out of the channels. With six pairs the
# placer otherwise pulls the address, enable and write registers of the
# eastern macros to the top of the pocket, level with their pins and about
# 330 um from the issue registers in the band.
if {[info exists ::env(POCKET_KEEPOUT)] && $::env(POCKET_KEEPOUT) eq "1"} {
    set pocket_x0 [expr {round(($core_x0 + $pair_count * $pair_pitch - $pair_gap) * $dbu)}]
    set pocket_x1 [[lindex [[$block findRegion PD_PIX] getBoundaries] 0] xMax]
    set pocket [odb::dbBlockage_create $block $pocket_x0 [expr {round($row_y0 * $dbu)}] $pocket_x1 [$core yMax]]
    $pocket setSoft
    # The rows run up to the seam with no macro halo on that side.
    odb::dbBlockage_create $block [expr {$pocket_x0 + $inset}] [expr {round($row_y0 * $dbu)}] \
        [expr {$pocket_x1 - 2 * $tap_width}] [$core yMax]
    puts [format "Pocket: x %.3f to %.3f um kept for buffers" [expr {$pocket_x0 / double($dbu)}] \
              [expr {$pocket_x1 / double($dbu)}]]
}

puts [format "Macro row: %d macros from x %.3f to %.3f um, bottom at y %.3f um" \
          [llength $macros] $core_x0 [expr {$core_x0 + $pair_count * $pair_pitch - $pair_gap}] $row_y0]
