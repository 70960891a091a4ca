# ----------------------------------------------------------------------------
# flow.sdc
# Layout constraints covering functional and shift paths
# ----------------------------------------------------------------------------

source constraints/period.sdc
source constraints/common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en stays free, so placement and repair see the shift paths into SI
# and SE next to the functional ones, and hold on them is repaired at the
# core period. pwr_iso_en stays free as in func.
source constraints/interfaces.sdc

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# scan_en switches only between shift and capture, and its setup is timed
# in the shift mode at the shift period. Here the core period would hold its
# tree to a budget that it never has to meet, so only its hold is repaired.
# Its paths through the clamp enable to the output ports are never captured.
set_false_path -setup -from [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [all_outputs]

# The pixel chains leave through clamps that pwr_iso_en closes. scan_out is
# read only while shifting, when pwr_iso_en is held low, so this port-to-port
# path through the clamp is never captured.
set_false_path -from [get_ports pwr_iso_en] \
               -to   [get_ports $pixel_scan_out]
