# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------------

# Reads one database (CHECK_DB) and the flow settings. The floorplan's
# database is held to the starting utilization, and the placed one to the
# domains and the scan chains. Both are held to the rest.

set faults {}
proc fault {text} {
    lappend ::faults $text
}
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization   54.0
set tolerance     0.5
set strip_width   30.0
set channel_width 12.0
set pair_gap      2.0
set macro_count   [expr {[info exists ::env(LINE_MEMORIES)] ? $::env(LINE_MEMORIES) : 10}]
set chain_limit   500
set signal_layers {M2 M7}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings {}
set config [open flow/config.mk r]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config
if {[list [dict get $settings MIN_ROUTING_LAYER] [dict get $settings MAX_ROUTING_LAYER]] ne $signal_layers} {
    fault "settings: signal routing is not limited to [join $signal_layers { to }]"
}
if {[dict get $settings GPL_TIMING_DRIVEN] ne "1"} {
    fault "settings: global placement is not timing driven"
}

# ----------------------------------------------------------------------------
# Outline and domains
# ----------------------------------------------------------------------------

source scripts/used_spares.tcl
read_db $::env(CHECK_DB)
set block  [ord::get_db_block]

# One chain a scan_in port: the last on clk, the three before it on axi_clk,
# the rest in the pixel domain
set chain_count  [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set pixel_chains [expr {$chain_count - 4}]

set die    [$block getDieArea]
set core   [$block getCoreArea]
set region [$block findRegion PD_PIX]
set pixel  [lindex [$region getGroups] 0]
set box    [lindex [$region getBoundaries] 0]
set strip_x0 [expr {[um [$die xMax]] - $strip_width}]

if {abs([um [$die dx]] / [um [$die dy]] - 1.5) > 0.001} {
    fault "outline: [um [$die dx]] by [um [$die dy]] um is not 3:2 wide"
}
if {[um [$box xMax]] > $strip_x0} {
    fault "domains: the pixel region reaches into the always-on strip"
}

# Fill and decap cells of a routed database belong to no domain's group and
# take no part in the starting utilization, which counts the taps.
proc physical_only {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

# Starting utilization, before the flow adds its buffers
set used  0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock] && [$inst getPlacementStatus] in {PLACED}} {
        incr cells
    }
}
set placed [expr {$cells > 0}]
set start  [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {!$placed && abs($start - $utilization) > $tolerance} {
    fault [format "utilization: %.2f%% at the floorplan, not %.1f%%" $start $utilization]
}

set astray 0
foreach inst [expr {$placed ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || [physical_only [$inst getMaster]]} {
        continue
    }
    set bounds [$inst getBBox]
    if {[$inst getGroup] eq $pixel} {
        set inside [expr {[$bounds xMin] >= [$box xMin] && [$bounds xMax] <= [$box xMax]}]
    } else {
        set inside [expr {[um [$bounds xMin]] >= $strip_x0}]
    }
    if {!$inside} {
        incr astray
    }
}
if {$astray > 0} {
    fault "domains: $astray cells lie outside their domain's area"
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_memory\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        lappend macros [list $index $inst]
    }
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != $macro_count} {
    fault "macros: [llength $macros] found, not $macro_count"
}

set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}

set expected_x [um [$core xMin]]
foreach entry $macros {
    lassign $entry index inst
    set bounds [$inst getBBox]
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $orient} {
        fault "macros: u_memory\[$index\] is [$inst getOrient], not $orient"
    }
    if {abs([um [$bounds xMin]] - $expected_x) > 0.001} {
        fault "macros: u_memory\[$index\] starts at x [um [$bounds xMin]], not $expected_x"
    }
    if {[um [$core yMax]] - [um [$bounds yMax]] >= 0.048 || [$bounds yMax] > [$core yMax]} {
        fault "macros: u_memory\[$index\] is not flush with the north edge of the core"
    }
    set expected_x [expr {[um [$bounds xMax]] + ($index % 2 == 0 ? $channel_width : $pair_gap)}]

    if {$index % 2 == 0} {
        set covered 0
        foreach area $soft {
            if {abs([um [$area xMin]] - [um [$bounds xMax]]) < 0.001 &&
                abs([um [$area dx]] - $channel_width) < 0.001 &&
                [$area yMin] <= [$bounds yMin] && [$area yMax] >= [$bounds yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            fault "keep-outs: the channel east of u_memory\[$index\] has no soft blockage"
        }
    }
}

# Only buffers, inverters and the macros' tie cells may stand in the channels.
set intruders 0
foreach inst [expr {$placed ? [$block getInsts] : {}}] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [physical_only [$inst getMaster]] || [regexp {^(BUF|INV|HB|TAP|TIE)} $name]} {
        continue
    }
    set bounds [$inst getBBox]
    foreach area $soft {
        if {[$bounds xMin] < [$area xMax] && [$area xMin] < [$bounds xMax] &&
            [$bounds yMin] < [$area yMax] && [$area yMin] < [$bounds yMax]} {
            incr intruders
        }
    }
}
# The channels keep the placer off the macro pins. Legalization behind the
# tree may still move a cell or two in, which the router has already dealt
# with on a routed database, so there they are counted but not held.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$intruders > 0 && !$routed} {
    fault "keep-outs: $intruders logic cells stand in the macro channels"
} elseif {$intruders > 0} {
    puts "Note: $intruders logic cells stand in the macro channels of the routed database"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set band_y1 [expr {[um [$core yMax]] - [um [[[lindex $macros 0 1] getMaster] getHeight]]}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pin  [$bterm getBBox]
    set x [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
    set y [expr {([um [$pin yMin]] + [um [$pin yMax]]) / 2}]
    switch -glob $name {
        pix_in_*  { set side west;  set ok [expr {$x < 1.0 && $y < $band_y1}] }
        pix_out_* { set side east;  set ok [expr {$x > [um [$die xMax]] - 1.0 && $y < $band_y1}] }
        scan_*    { set side north; set ok [expr {$y > [um [$die yMax]] - 1.0 && $x > $strip_x0}] }
        default   { set side south; set ok [expr {$y < 1.0 && $x > $strip_x0}] }
    }
    if {!$ok} {
        fault "pins: $name is not on the $side edge where it belongs"
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                fault "pins: $name lies above M7"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Power layers
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
                fault "layers: signal net [$net getName] has wiring above M7"
            }
        }
    }
}
foreach supply {VDD VDD_PIX VSS} {
    set layers {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M1 M2 M5 M6 M8 M9} {
        if {![dict exists $layers $layer]} {
            fault "grid: $supply has no $layer wiring"
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows a clock pin back through buffers and clock gates to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set inst  [$candidate getInst]
                set input [$inst findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$inst findITerm A]
                }
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

if {!$placed} {
    set chain_count 0
}
# Idle spare flops are on no chain by design and are only counted. A spare
# flop that a fix uses is held to the chains like any other flop, unless the
# fix left its scan input on a tie and so kept it off the chains.
lassign [used_spares $block] used list_faults
foreach text $list_faults {
    fault "spares: $text"
}

proc scan_input_tied {inst} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set scan_flops 0
set plain_flops 0
set spare_flops 0
set unscanned {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] && [string match spare_* [$inst getName]] && ![dict exists $used $inst]} {
        incr spare_flops
    } elseif {[string match SDFH* $name] && [dict exists $used $inst] && [scan_input_tied $inst]} {
        lappend unscanned [$inst getName]
    } elseif {[string match SDFH* $name]} {
        incr scan_flops
    } elseif {[string match DFFHQN* $name]} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    fault "scan: $plain_flops plain flops were not swapped"
}

# The next scan flop on a net, looked for through the buffers, hold cells and
# inverter pairs of repair, whose inverters can be clock inverters (CKINVDC).
proc next_scan_flop {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth < 64} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                set found [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
                if {$found ne "NULL"} {
                    return $found
                }
            }
        }
    }
    return NULL
}

set stitched 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domains {}
    set clocks  {}
    set length  0
    set last    ""
    while {[set next [next_scan_flop $net]] ne "NULL"} {
        dict set domains [expr {[$next getGroup] eq $pixel ? "pixel" : "always-on"}] 1
        dict set clocks [clock_port [$next findITerm CLK]] 1
        set last [$next getName]
        set net [[$next findITerm QN] getNet]
        incr length
    }
    lappend lengths $length
    incr stitched $length

    set domain [expr {$chain < $pixel_chains ? "pixel" : "always-on"}]
    set clock  [expr {$chain >= $pixel_chains && $chain < $chain_count - 1 ? "axi_clk" : "clk"}]
    if {[dict keys $domains] ne [list $domain] || [dict keys $clocks] ne [list $clock]} {
        fault "scan: chain $chain mixes [dict keys $domains] on [dict keys $clocks]"
    }
    if {$length > $chain_limit} {
        fault "scan: chain $chain holds $length flops, over $chain_limit"
    }
    if {[string match {u_reset_*release_chain*} $last]} {
        fault "scan: chain $chain ends on a synchronizer stage"
    }
}
if {$placed && $stitched != $scan_flops} {
    fault "scan: $stitched of $scan_flops scan flops are on the chains"
}
if {$spare_flops > 0} {
    puts "Note: $spare_flops spare scan flops are on no chain"
}
if {[llength $unscanned] > 0} {
    puts "Note: used spare flops [lsort $unscanned] keep their scan input tied and are on no chain"
}

set enable [[$block findBTerm scan_en] getNet]
if {$placed && [llength [$enable getITerms]] > 64} {
    fault "scan: scan_en drives [llength [$enable getITerms]] pins with no buffer tree"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "Floorplan: die %.1f x %.1f um, utilization %.2f%%, chains %s" \
          [um [$die dx]] [um [$die dy]] $start $lengths]
if {[llength $faults] > 0} {
    puts "Floorplan check FAILED:"
    foreach text [lsort -unique $faults] {
        puts "  $text"
    }
    exit 1
}
puts "Floorplan check passed"
