# ----------------------------------------------------------------------------
# func.sdc
# Functional mode with the pixel domain on
# ----------------------------------------------------------------------------

source constraints/period.sdc
source constraints/common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off. pwr_iso_en stays free, so its paths to the clamps,
# iso_hold and the output registers are timed against its input delay.
set_case_analysis 0 [get_ports scan_en]

source constraints/interfaces.sdc

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The pixel chains leave through clamps that pwr_iso_en closes. scan_out is
# read only while shifting, when pwr_iso_en is held low, so this port-to-port
# path through the clamp is never captured.
set_false_path -from [get_ports pwr_iso_en] \
               -to   [get_ports $pixel_scan_out]
