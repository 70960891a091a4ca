# ----------------------------------------------------------------------------
# integrate.tcl
# Block abstract and model in a test top
# ----------------------------------------------------------------------------

# Runs in the flow's environment with HANDOFF_DIR, HANDOFF_MODE,
# HANDOFF_CORNER, CHECK_LEF, CHECK_TOP and CHECK_DIR set. The session reads
# what an integrator reads: the kit's LEF, the block's LEF and Liberty model
# of the mode, and a top that holds one instance of the block. CHECK_LIB,
# when set, replaces the hand-off model.

source flow/handoff/libraries.tcl
source flow/handoff/budgets.tcl
source flow/handoff/modes.tcl
required_env {HANDOFF_DIR HANDOFF_MODE HANDOFF_CORNER CHECK_LEF CHECK_TOP CHECK_DIR TECH_LEF SC_LEF}

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)

read_lef $::env(TECH_LEF)
foreach path [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $path
}
read_lef $::env(CHECK_LEF)
read_corner $corner
if {[info exists ::env(CHECK_LIB)] && $::env(CHECK_LIB) ne ""} {
    read_liberty $::env(CHECK_LIB)
} else {
    read_liberty $::env(HANDOFF_DIR)/lib/[model_name $design $mode $corner].lib
}
read_verilog $::env(CHECK_TOP)
link_design ${design}_top

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each interface has its edge and layer. Pixel pins lie level with the logic
# band, below the macro row, and the other signal pins within the always-on
# strip at the east end of their edge.
set strip_width 30.0
set rules {
    {pix_in_*  west  M4 band}
    {pix_out_* east  M4 band}
    {axi_*     south M5 strip}
    {pwr_*     south M5 strip}
    {clk       south M5 strip}
    {rst_n     south M5 strip}
    {scan_*    north M5 strip}
}

set db     [ord::get_db]
set master [$db findMaster $design]
set macro  [$db findMaster fakeram7_2048x39]
if {$master eq "NULL" || $macro eq "NULL"} {
    error "integrate: the LEF views of $design and fakeram7_2048x39 are needed"
}
set dbu    [[$db getTech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set band_top [expr {$height - [$macro getHeight] / double($dbu)}]
set strip_left [expr {$width - $strip_width}]

set faults {}
set report [open $::env(CHECK_DIR)/pins_$corner.txt w]
puts $report [format "%-16s %-6s %-6s %-5s %9s %9s %9s %9s" Pin Edge Layer Use X0 Y0 X1 Y1]
set supplies {}
set signals {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] \
                {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
        }
    }
    if {![llength $shapes]} {
        lappend faults "$name has no shape"
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name [llength $shapes]
        foreach shape $shapes {
            if {[lindex $shape 0] ne "M9"} {
                lappend faults "supply $name has a shape on [lindex $shape 0], not M9"
            }
        }
        continue
    }
    lappend signals $name

    set rule {}
    foreach candidate $rules {
        if {[string match [lindex $candidate 0] $name]} {
            set rule $candidate
            break
        }
    }
    if {$rule eq {}} {
        lappend faults "$name belongs to no interface of the pin plan"
        continue
    }
    lassign $rule pattern edge layer span
    foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        set on_edge [dict get [dict create \
            west  [expr {abs($x0) < 1e-3}] \
            east  [expr {abs($x1 - $width) < 1e-3}] \
            south [expr {abs($y0) < 1e-3}] \
            north [expr {abs($y1 - $height) < 1e-3}]] $edge]
        if {$span eq "band"} {
            set within [expr {$y0 >= 0.0 && $y1 <= $band_top}]
        } else {
            set within [expr {$x0 >= $strip_left && $x1 <= $width}]
        }
        puts $report [format "%-16s %-6s %-6s %-5s %9.3f %9.3f %9.3f %9.3f" $name $edge $shape_layer $span $x0 $y0 $x1 $y1]
        if {!$on_edge} {
            lappend faults "$name is not on the $edge edge ([format {%.3f %.3f %.3f %.3f} $x0 $y0 $x1 $y1])"
        }
        if {$shape_layer ne $layer} {
            lappend faults "$name is on $shape_layer, not $layer"
        }
        if {!$within} {
            lappend faults "$name lies outside the $span"
        }
    }
}

foreach name {VDD VDD_PIX VSS} {
    if {![dict exists $supplies $name]} {
        lappend faults "supply pin $name is missing"
    }
}

# Every port of the top reaches a pin of the abstract and of the model.
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $signals} {
        lappend faults "port $name has no pin in the abstract"
    }
}
foreach name $signals {
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[llength [get_ports -quiet $pattern]] != 1} {
        lappend faults "abstract pin $name is no port of the netlist"
    }
    if {[llength [get_lib_pins -quiet */$design/$pattern]] == 0} {
        lappend faults "abstract pin $name is not in the model"
    }
}

foreach fault $faults {
    puts $report "FAULT $fault"
}
close $report
foreach fault [lrange $faults 0 19] {
    puts "Pin check: $fault"
}
if {[llength $faults]} {
    puts "Pin check FAILED at $corner with the $mode model: [llength $faults] faults"
    exit 1
}
puts "Pin check passed at $corner with the $mode model: [llength $signals] signal pins on their edges and layers,\
      supplies [join [lmap {name count} $supplies {format "%s %d" $name $count}] {, }] shapes on M9"

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

read_model_constraints $mode
port_budgets $::env(CHECK_DIR)/model_${mode}_$corner.tsv
