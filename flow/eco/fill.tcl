# ----------------------------------------------------------------------------
# fill.tcl
# Filler cells around the changed logic
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source flow/domains.tcl

filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies

write_db $::env(ECO_DB)
