# ----------------------------------------------------------------------------
# corner.tcl
# Parasitics and func timing model of one corner
# ----------------------------------------------------------------------------

# Runs in the flow's environment with HANDOFF_DB, HANDOFF_CORNER and
# HANDOFF_DIR set. Only one corner is loaded, because with several the fast
# model takes the slow clock-to-output.

source flow/handoff/libraries.tcl
source flow/handoff/modes.tcl
required_env {HANDOFF_DB HANDOFF_CORNER HANDOFF_DIR RCX_RULES}

set corner $::env(HANDOFF_CORNER)
set name   [string tolower $corner]
set top    $::env(DESIGN_NAME)

read_corner $corner
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The platform has one set of rules, as in the flow's final step.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set spef $::env(HANDOFF_DIR)/spef/${top}_$name.spef
file mkdir [file dirname $spef]
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

read_model_constraints func
set model [write_model $top func $corner $::env(HANDOFF_DIR)/lib]

puts "Corner $corner: [file tail $spef], [file tail $model]"
