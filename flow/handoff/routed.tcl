# ----------------------------------------------------------------------------
# routed.tcl
# Port budgets of the routed netlist with its SPEF
# ----------------------------------------------------------------------------

# Runs in the flow's environment with HANDOFF_DIR, HANDOFF_MODE,
# HANDOFF_CORNER and CHECK_DIR set, on the hand-off netlist and SPEF of the
# corner.

source flow/handoff/libraries.tcl
source flow/handoff/budgets.tcl
source flow/handoff/modes.tcl
required_env {HANDOFF_DIR HANDOFF_MODE HANDOFF_CORNER CHECK_DIR}

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set top    $::env(DESIGN_NAME)

read_corner $corner
read_verilog $::env(HANDOFF_DIR)/netlist/$top.v
link_design $top
read_spef $::env(HANDOFF_DIR)/spef/${top}_[string tolower $corner].spef
read_model_constraints $mode

port_budgets $::env(CHECK_DIR)/routed_${mode}_$corner.tsv
