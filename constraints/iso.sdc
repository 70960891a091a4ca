# ----------------------------------------------------------------------------
# iso.sdc
# Functional mode with the pixel domain isolated
# ----------------------------------------------------------------------------

source constraints/period.sdc
source constraints/common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# The pixel domain is off and every clamp holds its output at 0.
set_case_analysis 1 [get_ports pwr_iso_en]

source constraints/interfaces.sdc
