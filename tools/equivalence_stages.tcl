# ----------------------------------------------------------------------------
# equivalence_stages.tcl
# Synthesis stages that guide the equivalence search
# ----------------------------------------------------------------------------

# Runs the block's own synthesis script with synthesize -stages added, so the
# equivalence checker gets the inner stages as hints. The hints are never
# believed, and the netlist of this run is not used.

lassign $argv rtl_dir out_dir macro_lib stages_dir

rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::stages_dir
}

# At most four threads on the shared machine
rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
    set_thread_count_plain [expr {min($count, 4)}]
}

set argv [list $rtl_dir $out_dir $macro_lib]
source tools/synth.tcl
