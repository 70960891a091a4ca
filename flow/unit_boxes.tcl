# ----------------------------------------------------------------------------
# unit_boxes.tcl
# Cell, macro and region boxes by unit
# ----------------------------------------------------------------------------

# Reads UNIT_DB (a database, or a DEF with the platform's LEF views) and
# writes UNIT_BOXES, one box a line in um.

set source $::env(UNIT_DB)
if {[file extension $source] eq ".def"} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram7_2048x39.lef
    read_def $source
} else {
    read_db $source
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}
proc box_um {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# ----------------------------------------------------------------------------
# Units by name
# ----------------------------------------------------------------------------

# Synthesis names the registers after their unit, while the gates it made
# up carry only the domain's prefix (u_pixel._123_). Cells that the flow
# added carry neither. Gates take their unit from the netlist further down.
set pixel_units {
    line_buffer line_buffer
    vertical    vertical
    horizontal  horizontal
    demosaic    demosaic
    shadow      shadow
}

proc named_unit {name} {
    if {[regexp {^\\?(eco_|u_registers\.frame)} $name]} {
        return eco
    }
    if {[string match spare_* $name]} {
        return spare
    }
    if {[regexp {^\\?u_pixel\.u_([a-z]+(?:_[a-z]+)?)[.\[]} $name -> unit]} {
        if {[dict exists $::pixel_units $unit]} {
            return [dict get $::pixel_units $unit]
        }
        return pixel
    }
    if {[regexp {^\\?u_pixel\._[0-9]+_$} $name]} {
        return ""
    }
    if {[regexp {^\\?u_pixel\.} $name]} {
        return pixel
    }
    if {[regexp {^\\?(u_[a-z_]+[.\[]|_[0-9]+_$)} $name]} {
        return always_on
    }
    return ""
}

proc is_added {name} {
    return [expr {![regexp {^\\?(u_|_[0-9]+_$|eco_)} $name]}]
}

proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB|ICG)} [$master getName]]
}

set macros {}
set cells  {}
set unit   {}
set kind   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set name [$inst getName]
    lappend cells $inst
    dict set unit $inst [named_unit $name]
    if {[is_added $name] && [is_buffer $master] && ![string match spare_* $name]} {
        dict set kind $inst buffer
    } elseif {[regexp {^\\?u_pixel\.u_gate_} $name]} {
        dict set kind $inst buffer
    } else {
        dict set kind $inst logic
    }
}

if {[llength $macros] == 0 || [llength $cells] == 0} {
    error "unit boxes: no macros or no placed cells in $source"
}

# ----------------------------------------------------------------------------
# Units through the netlist
# ----------------------------------------------------------------------------

# Each unnamed cell takes the unit of its nearest named cells, counted in
# nets, and the most common of them on a tie. Clock, supply and wide nets
# (reset, enables, scan enable) would join every unit, so they are skipped.
set fanout_limit 24

proc neighbours {inst} {
    if {[dict exists $::neighbour_memo $inst]} {
        return [dict get $::neighbour_memo $inst]
    }
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $::fanout_limit} {
            continue
        }
        foreach other $pins {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $::unit $neighbour]} {
                lappend found $neighbour
            }
        }
    }
    dict set ::neighbour_memo $inst $found
    return $found
}

set neighbour_memo {}
set frontier {}
foreach inst $cells {
    if {[dict get $unit $inst] ne ""} {
        lappend frontier $inst
    }
}
set named [llength $frontier]

set steps 0
while {[llength $frontier] > 0} {
    set votes {}
    foreach inst $frontier {
        set label [dict get $unit $inst]
        foreach neighbour [neighbours $inst] {
            if {[dict get $unit $neighbour] eq ""} {
                dict lappend votes $neighbour $label
            }
        }
    }
    set frontier {}
    dict for {inst labels} $votes {
        set counts {}
        foreach label $labels {
            dict incr counts $label
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        dict set unit $inst $best
        lappend frontier $inst
    }
    incr steps
}

set unreached 0
foreach inst $cells {
    if {[dict get $unit $inst] eq ""} {
        dict set unit $inst [expr {[string match {u_pixel.*} [$inst getName]] ? "pixel" : "always_on"}]
        incr unreached
    }
}

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

set out [open $::env(UNIT_BOXES) w]
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out "region [$region getName] [box_um $box]"
    }
}
foreach blockage [$block getBlockages] {
    puts $out "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [box_um [$blockage getBBox]]"
}
foreach inst $macros {
    puts $out "macro [$inst getName] [box_um [$inst getBBox]]"
}
foreach inst $cells {
    set label [expr {[dict get $kind $inst] eq "buffer" ? "buffer" : [dict get $unit $inst]}]
    puts $out "cell $label [box_um [$inst getBBox]] [$inst getName]"
}
close $out

puts "Unit boxes: [llength $cells] cells, $named named, [expr {[llength $cells] - $named - $unreached}]\
      placed by the netlist in $steps steps, $unreached unreached, [llength $macros] macros"
