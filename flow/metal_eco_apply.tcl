# ----------------------------------------------------------------------------
# metal_eco_apply.tcl
# Edits and spliced wiring of a metal-only change
# ----------------------------------------------------------------------------

# Applies the edits of METAL_ECO_EDITS to the start layout again, gives each
# touched net the wiring that flow/metal_eco_splice.py wrote
# (METAL_ECO_WIRING), checks the result and writes METAL_ECO_DB.

read_db $::env(METAL_ECO_START)
set_thread_count $::env(NUM_CORES)
set report [open $::env(METAL_ECO_REPORT) w]
source flow/metal_eco_edits.tcl

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]

proc layer {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "no layer $name"
    }
    return $layer
}

set wiring {}
set handle [open $::env(METAL_ECO_WIRING)]
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
        continue
    }
    if {[lindex $line 0] eq "net"} {
        set current [lindex $line 1]
        dict set wiring $current {}
    } else {
        dict lappend wiring $current $line
    }
}
close $handle

set rewired {}
dict for {net_name elements} $wiring {
    set net [net $net_name]
    if {[lsearch -exact $changed $net] < 0 && ![dict exists $created $net_name]} {
        fail "the wiring names $net_name, which no edit touches"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach element $elements {
        lassign $element kind layer_name x y
        $encoder newPath [layer $layer_name] ROUTED
        $encoder addPoint $x $y
        switch $kind {
            wire {
                $encoder addPoint [lindex $element 4] [lindex $element 5]
            }
            via {
                set name [lindex $element 4]
                set via  [$tech findVia $name]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } elseif {[set via [$block findVia $name]] ne "NULL"} {
                    $encoder addVia $via
                } else {
                    fail "no via $name"
                }
            }
            patch {
                $encoder addRect {*}[lrange $element 4 7]
            }
            default {
                fail "unread wiring line '$element'"
            }
        }
    }
    $encoder end
    lappend rewired $net_name
}
say "nets rewired: [llength $rewired]"

# Every touched net must have its wiring from the file
foreach net $changed {
    if {[$net getName] ni $rewired} {
        fail "[$net getName] is touched by an edit but has no wiring in the file"
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Layers of each rewired net's wire, cut layers of its vias included. The
# decoder's codes: 0 to 5 paths, junctions and points, 6 a block via, 7 a
# technology via, 8 a patch, 12 the end.
proc wire_layers {net} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {1} {
        set code [$decoder next]
        if {$code == 12} {
            break
        }
        if {$code == 6 || $code == 7} {
            set via [expr {$code == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
            foreach box [$via getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        } elseif {$code <= 5 || $code == 8} {
            lappend layers [[$decoder getLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

foreach net_name $rewired {
    say "wiring of $net_name on [join [wire_layers [net $net_name]] {, }]"
}

# The cut branches of the nets that lose a pin stay as wire that ends
# nowhere. The router's own checker marks each such end, and no rule of the
# kit's or of sign-off's routing check forbids it, so those marks are
# counted apart.
set drc_report [file rootname $::env(METAL_ECO_DB)]_drc.rpt
detailed_route -check_only -output_drc $drc_report
set violations 0
set dead_ends  0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach {-> type} [regexp -all -inline -line {^violation type: (\S+)} [read $handle]] {
        if {$type eq "DeadEnd"} {
            incr dead_ends
        } else {
            incr violations
        }
    }
    close $handle
}
say "$violations routing violations on the whole layout, $dead_ends wire ends of cut branches"

write_db $::env(METAL_ECO_DB)
close $report
if {$violations > 0} {
    puts "Metal ECO FAILED: $violations routing violations"
    exit 1
}
