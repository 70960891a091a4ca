# ----------------------------------------------------------------------------
# legalize.tcl
# Domain placement of added cells before every legalization
# ----------------------------------------------------------------------------

# The stock steps legalize right after the tree and after each repair, with
# no hook in between. New cells join no group there, so legalization would
# push them out of both regions, and could leave an always-on buffer on the
# pixel rail. Every call of detailed_placement therefore first puts the
# added cells into their domain and connects their supplies.

source flow/domains.tcl

if {[info commands ::stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::stock_detailed_placement
    proc ::detailed_placement {args} {
        place_added_cells
        connect_supplies
        uplevel 1 [list ::stock_detailed_placement {*}$args]
    }
}
