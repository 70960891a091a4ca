# ----------------------------------------------------------------------------
# model.tcl
# Timing model of one mode at one corner
# ----------------------------------------------------------------------------

# Runs in the flow's environment with HANDOFF_DB, HANDOFF_MODE,
# HANDOFF_CORNER and HANDOFF_DIR set, on the SPEF that the corner's own
# session wrote with its func model (corner.tcl). Each model is written in a
# session of its own, because with several corners loaded the fast model
# takes the slow clock-to-output.

source flow/handoff/libraries.tcl
source flow/handoff/modes.tcl
required_env {HANDOFF_DB HANDOFF_MODE HANDOFF_CORNER HANDOFF_DIR}

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set top    $::env(DESIGN_NAME)

read_corner $corner
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_DIR)/spef/${top}_[string tolower $corner].spef

read_model_constraints $mode
set model [write_model $top $mode $corner $::env(HANDOFF_DIR)/lib]

puts "Model $mode at $corner: [file tail $model]"
