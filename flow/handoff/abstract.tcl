# ----------------------------------------------------------------------------
# abstract.tcl
# Outline, pins and top-metal supply shapes for the abstract
# ----------------------------------------------------------------------------

# Runs in the flow's environment with HANDOFF_DB and HANDOFF_WORK set and
# writes the shapes, in microns, for the LEF writer. A supply pin is the part
# of an M9 strap of its net that a bump pad covers.

source flow/handoff/libraries.tcl
required_env {HANDOFF_DB HANDOFF_WORK}

read_db $::env(HANDOFF_DB)
source flow/bumps.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.4f [expr {$value / double($::dbu)}]
    }
}

set file [open $::env(HANDOFF_WORK)/abstract.txt w]
puts $file "design [$block getName]"
puts $file "die [microns [$block getDieArea]]"

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $file "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] [microns $box]"
            incr shapes
        }
    }
    if {$shapes == 0} {
        error "abstract: port [$bterm getName] has no pin shape"
    }
}

# ----------------------------------------------------------------------------
# Supply straps and bump landings
# ----------------------------------------------------------------------------

set top_layer [[ord::get_db] getTech]
set top_layer [$top_layer findLayer $source_layer]
foreach name {VDD VDD_PIX VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "abstract: no supply net $name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
                puts $file "strap $name $source_layer [microns $box]"
            }
        }
    }
}

foreach bump $bumps {
    lassign $bump name x y
    set half [expr {$pad_size / 2.0}]
    puts $file [format "bump %s %.4f %.4f %.4f %.4f" $name \
        [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}
close $file
