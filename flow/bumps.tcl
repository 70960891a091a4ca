# ----------------------------------------------------------------------------
# bumps.tcl
# Package bump array and its feed points on M9
# ----------------------------------------------------------------------------

# The bumps stand at a 50 um pitch. One column is centred on the always-on
# strip and carries VDD only. The other columns step west every 50 um, in
# rows centred on the die, and carry VDD_PIX and VSS as a checkerboard, with
# VDD_PIX where the column and row numbers add up to an even number. A bump
# feeds its net on every M9 strap that its pad covers, at points 4 um apart
# along the strap. The list goes to the static drop analysis and, as
# power.sources, to sign-off.

set bump_pitch   50.0
set pad_size     16.0
set point_step   4.0
set strip_width  30.0
set source_layer M9

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

set rows {}
for {set offset [expr {$bump_pitch / 2.0}]} {$offset + $pad_size / 2.0 <= $die_y1 / 2.0} {set offset [expr {$offset + $bump_pitch}]} {
    lappend rows [expr {$die_y1 / 2.0 - $offset}] [expr {$die_y1 / 2.0 + $offset}]
}
set rows [lsort -real $rows]

set bumps  {}
set column 0
for {set x [expr {$die_x1 - $strip_width / 2.0}]} {$x - $pad_size / 2.0 >= 0.0} {set x [expr {$x - $bump_pitch}]} {
    set row 0
    foreach y $rows {
        if {$column == 0} {
            set net VDD
        } else {
            set net [expr {($column + $row) % 2 == 0 ? "VDD_PIX" : "VSS"}]
        }
        lappend bumps [list $net $x $y]
        incr row
    }
    incr column
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

set layer [[[ord::get_db] getTech] findLayer $source_layer]
set feeds {}
foreach bump $bumps {
    lassign $bump name x y
    set pad_x0 [expr {round(($x - $pad_size / 2.0) * $dbu)}]
    set pad_x1 [expr {round(($x + $pad_size / 2.0) * $dbu)}]
    set pad_y0 [expr {round(($y - $pad_size / 2.0) * $dbu)}]
    set pad_y1 [expr {round(($y + $pad_size / 2.0) * $dbu)}]
    set points 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            set x0 [expr {max([$box xMin], $pad_x0)}]
            set x1 [expr {min([$box xMax], $pad_x1)}]
            set y0 [expr {max([$box yMin], $pad_y0)}]
            set y1 [expr {min([$box yMax], $pad_y1)}]
            if {$x0 >= $x1 || $y0 >= $y1} {
                continue
            }
            # Points run along the strap's length, on its centre line.
            if {[$box xMax] - [$box xMin] < [$box yMax] - [$box yMin]} {
                set along_x 0
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set low  [expr {$y0 / double($dbu)}]
                set high [expr {$y1 / double($dbu)}]
            } else {
                set along_x 1
                set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set low  [expr {$x0 / double($dbu)}]
                set high [expr {$x1 / double($dbu)}]
            }
            for {set at [expr {$low + $point_step / 2.0}]} {$at < $high} {set at [expr {$at + $point_step}]} {
                if {$along_x} {
                    dict lappend feeds $name [list $at $centre]
                } else {
                    dict lappend feeds $name [list $centre $at]
                }
                incr points
            }
        }
    }
    if {$points == 0} {
        error "bumps: the $name bump at ($x, $y) covers no $source_layer strap of its net"
    }
}

set counts {}
foreach bump $bumps {
    dict incr counts [lindex $bump 0]
}
puts "Bumps: [llength $bumps] at a $bump_pitch um pitch, $counts"

# Writes the sign-off list of feed points, a TOML table of the power
# settings.
proc write_power_sources {path} {
    set file [open $path w]
    puts $file "\[power\]"
    dict for {name points} $::feeds {
        set entries [lmap point $points {format {["%s", %.3f, %.3f]} $::source_layer {*}$point}]
        puts $file "sources.$name = \[\n    [join $entries ",\n    "]\n\]"
    }
    close $file
}

# Writes one net's feed points as a source file of the drop analysis.
proc write_net_sources {name volts path} {
    set file [open $path w]
    foreach point [dict get $::feeds $name] {
        puts $file [format "%.3f, %.3f, 1.0, %.3f" {*}$point $volts]
    }
    close $file
}
