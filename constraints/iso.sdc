# ----------------------------------------------------------------------------
# iso.sdc
# Functional mode with the pixel domain isolated
# ----------------------------------------------------------------------------

set core_period     889
set register_period 1778

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports pwr_iso_en]

source constraints/interfaces.sdc
