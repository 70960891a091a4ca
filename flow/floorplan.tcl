# ----------------------------------------------------------------------------
# floorplan.tcl
# Die and core outline from the synthesized area
# ----------------------------------------------------------------------------

# The outline is 3:2, long side east-west, and the core starts at 54%
# utilization of cells, taps and macros. The cell area is the synthesized
# one with each plain flop counted as the scan flop that replaces it after
# the floorplan. The core must also hold the macro row with its channels
# and the always-on strip east of it.

set utilization   0.54
set aspect        1.5
set margin        2.7
set row_height    0.270
set site_width    0.054
set tap_pitch     25.0
set tap_area      0.0292
set macro_channel 12.0
set pair_gap      2.0
set strip_width   30.0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set cell_area    0.0
set macro_area   0.0
set macro_count  0
set macro_width  0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> size flavour]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area   [expr {$macro_area + $width * $height}]
        set macro_width  $width
        set macro_height $height
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Solve (aspect*h - 2m)(h - 2m) = area for the die height h, with the taps
# estimated from the rows of a first guess and the solution taken again.
proc die_height {area aspect margin} {
    set a $aspect
    set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
    set c [expr {4.0 * $margin * $margin - $area}]
    return [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]
foreach pass {1 2} {
    set height    [die_height $core_area $aspect $margin]
    set rows      [expr {($height - 2.0 * $margin) / $row_height}]
    set taps      [expr {$rows * (($aspect * $height - 2.0 * $margin) / $tap_pitch + 2.0)}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set die_height [die_height $core_area $aspect $margin]

# The macro row and the strip set a floor on the width, with a pocket of
# rows between them. A layout may narrow the pocket (MACRO_POCKET), so that
# the 54% rule still sets its outline.
set pocket 20.0
if {[info exists ::env(MACRO_POCKET)] && $::env(MACRO_POCKET) ne ""} {
    set pocket $::env(MACRO_POCKET)
}
set pair_count   [expr {($macro_count + 1) / 2}]
set row_width    [expr {$macro_count * $macro_width + $pair_count * $macro_channel \
                        + ($pair_count - 1) * $pair_gap}]
set least_width  [expr {$row_width + $strip_width + $margin + $pocket}]
set least_height [expr {$macro_height + 40.0 + 2.0 * $margin}]
set die_height   [expr {max($die_height, $least_width / $aspect, $least_height)}]

# Snap the core to whole rows and sites, and keep the die exactly 3:2. A
# speed grade keeps the release's outline, given as its count of core rows.
if {[info exists ::env(FLOORPLAN_CORE_ROWS)] && $::env(FLOORPLAN_CORE_ROWS) ne ""} {
    set core_rows $::env(FLOORPLAN_CORE_ROWS)
} else {
    set core_rows [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
}
set core_height [expr {$row_height * $core_rows}]
set die_height  [expr {0.002 * ceil(($core_height + 2.0 * $margin) / 0.002)}]
set die_width   [expr {$aspect * $die_height}]
set core_width  [expr {$site_width * floor(($die_width - 2.0 * $margin) / $site_width)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, %d macros %.1f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
          $cell_area $macro_count $macro_area $core_width $core_height $die_width $die_height]
