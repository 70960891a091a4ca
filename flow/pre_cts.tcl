# ----------------------------------------------------------------------------
# pre_cts.tcl
# Clock wire model and macro clock pins before the tree
# ----------------------------------------------------------------------------

source flow/legalize.tcl
source flow/repair_options.tcl

# Clock wires run on M5, whose resistance is well under the platform's
# estimate for clock nets.
set_wire_rc -clock -layer M5

# The tree builder would give the line-buffer macros a subtree of their own,
# clocked well apart from the registers. Their clock pins leave the clock
# net until the register tree stands, and are then hung on it.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    dict set ::macro_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}
puts "Macro clocks: [dict size $::macro_clocks] clock pins held off the tree"
