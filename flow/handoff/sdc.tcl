# ----------------------------------------------------------------------------
# sdc.tcl
# Stand-alone constraints of one mode
# ----------------------------------------------------------------------------

# Runs in the flow's environment with HANDOFF_DB, HANDOFF_MODE and
# HANDOFF_DIR set, after the corners' SPEF files are written. The port
# budgets count from a register clocked near the mean arrival, and with all
# three corners loaded that register is the one nearest the mean at every
# corner, so one file serves them all.

source flow/handoff/libraries.tcl
required_env {HANDOFF_DB HANDOFF_MODE HANDOFF_DIR}

set mode    $::env(HANDOFF_MODE)
set top     $::env(DESIGN_NAME)
set corners {SS TT FF}

define_corners {*}$corners
foreach corner $corners {
    foreach path [corner_libraries $corner] {
        read_liberty -corner $corner $path
    }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_DIR)/spef/${top}_[string tolower $corner].spef
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

file mkdir $::env(HANDOFF_DIR)/sdc
write_sdc -digits 4 $::env(HANDOFF_DIR)/sdc/$mode.sdc

# The driver's library is named after the corner it was read from. Without
# the name the cell is found in whichever corner the reader loads.
set path $::env(HANDOFF_DIR)/sdc/$mode.sdc
set file [open $path r]
set text [read $file]
close $file
regsub -all -- {set_driving_cell -library \S+ } $text {set_driving_cell } text
set file [open $path w]
puts -nonewline $file $text
close $file
