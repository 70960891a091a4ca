# ----------------------------------------------------------------------------
# pins.tcl
# Pin sides by interface, spread on routing tracks
# ----------------------------------------------------------------------------

# Pixel pins sit level with the logic band under the macro row, input on
# the west edge and output on the east edge. AXI4-Lite, power control,
# clocks and resets use the south edge and scan the north edge, both inside
# the always-on strip.

set strip_width 30.0
set strip_inset 1.0

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_x1   [expr {[$die xMax] / double($dbu)}]
set die_y1   [expr {[$die yMax] / double($dbu)}]
set core_y0  [expr {[$core yMin] / double($dbu)}]
set core_y1  [expr {[$core yMax] / double($dbu)}]
set strip_x0 [expr {$die_x1 - $strip_width}]

set macro_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    }
}
set band_y0 [expr {$core_y0 + 2.0}]
set band_y1 [expr {$core_y1 - $macro_height - 2.0}]

# Spreads ports evenly between two coordinates, each on a track of its layer.
proc spread_pins {ports layer_name edge low high} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$edge in {west east}} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set die [$block getDieArea]
    set count [llength $ports]
    set step  [expr {($high - $low) / max($count, 1)}]
    set index 0
    foreach port $ports {
        set target [expr {round(($low + ($index + 0.5) * $step) * $dbu)}]
        set best   [lindex $tracks 0]
        foreach track $tracks {
            if {abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        set along [expr {$best / double($dbu)}]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            south { set location [list $along 0.0] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ----------------------------------------------------------------------------
# Pixel input and output
# ----------------------------------------------------------------------------

set pixel_inputs  [concat pix_in_valid pix_in_sof pix_in_eol [bus pix_in_data 12]]
set pixel_outputs [concat pix_out_valid pix_out_sof pix_out_eol [bus pix_out_data 36]]

spread_pins $pixel_inputs  M4 west $band_y0 $band_y1
spread_pins $pixel_outputs M4 east $band_y0 $band_y1

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

set south_ports [concat \
    axi_awvalid axi_awready [bus axi_awaddr 12] \
    axi_wvalid axi_wready [bus axi_wdata 32] [bus axi_wstrb 4] \
    axi_bvalid axi_bready [bus axi_bresp 2] \
    axi_arvalid axi_arready [bus axi_araddr 12] \
    axi_rvalid axi_rready [bus axi_rdata 32] [bus axi_rresp 2] \
    pwr_iso_en pwr_pix_rst_n pwr_pix_busy \
    rst_n axi_rst_n clk axi_clk]

spread_pins $south_ports M5 south [expr {$strip_x0 + $strip_inset}] [expr {$die_x1 - $strip_inset}]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set north_ports scan_en
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend north_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}

spread_pins $north_ports M5 north [expr {$strip_x0 + $strip_inset}] [expr {$die_x1 - $strip_inset}]
