# ----------------------------------------------------------------------------
# placed_netlist.tcl
# Netlists of the placed design for simulation and equivalence
# ----------------------------------------------------------------------------

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set out_dir $::env(NETLIST_DIR)
file mkdir $out_dir

# Well taps and other cells without function are left out
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]

write_verilog -remove_cells $physical $out_dir/binned_demosaic.v

# The RTL wires each scan_in straight to its scan_out, so the equivalence
# copy has no scan outputs. Their nets stay as plain wires.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $physical $out_dir/functional.v

puts "placed_netlist: $out_dir written, left out: $physical"
