# ----------------------------------------------------------------------------
# sdc.tcl
# Stand-alone constraints of one mode
# ----------------------------------------------------------------------------

# Runs in the flow's environment with HANDOFF_DB, HANDOFF_MODE,
# HANDOFF_CORNER and HANDOFF_DIR set, after the corners' SPEF files are
# written. The port budgets count from the register clocked nearest the
# mean arrival, which differs between corners by up to a few ps, so each
# corner gets a file of its own.

source flow/handoff/libraries.tcl
required_env {HANDOFF_DB HANDOFF_MODE HANDOFF_CORNER HANDOFF_DIR}

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set top    $::env(DESIGN_NAME)

foreach path [corner_libraries $corner] {
    read_liberty $path
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/spef/${top}_[string tolower $corner].spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $::env(HANDOFF_DIR)/sdc
write_sdc -digits 4 $::env(HANDOFF_DIR)/sdc/${mode}_$corner.sdc

# The driver's library is named after the corner it was read from. Without
# the name the cell is found in whichever corner the reader loads.
set path $::env(HANDOFF_DIR)/sdc/${mode}_$corner.sdc
set file [open $path r]
set text [read $file]
close $file
regsub -all -- {set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $path w]
puts -nonewline $file $text
close $file
