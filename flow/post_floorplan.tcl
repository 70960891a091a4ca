# ----------------------------------------------------------------------------
# post_floorplan.tcl
# Scan flops and pixel region after the floorplan
# ----------------------------------------------------------------------------

# The swap makes the flops again, so it must come before the domain takes
# its members.
source flow/scan_swap.tcl
source flow/pixel_region.tcl
