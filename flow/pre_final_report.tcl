# ----------------------------------------------------------------------------
# pre_final_report.tcl
# Supplies, top-layer resistance and constraints of the final design
# ----------------------------------------------------------------------------

source flow/domains.tcl

# The final step connects every supply pin by the stored rules, which would
# put the pixel cells on VDD. The rules are cleared and fillers and all
# other cells are connected by their domain instead.
clear_global_connect
connect_supplies

# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source flow/constraints.tcl
