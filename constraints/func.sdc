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
               -to   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                   scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                   scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                                   scan_out[15] scan_out[16]}]
