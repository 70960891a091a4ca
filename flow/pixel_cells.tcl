# ----------------------------------------------------------------------------
# pixel_cells.tcl
# Added cells joined to their domain before legalization
# ----------------------------------------------------------------------------

source flow/domains.tcl

join_domains
connect_supplies
