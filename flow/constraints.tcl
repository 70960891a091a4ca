# ----------------------------------------------------------------------------
# constraints.tcl
# Layout constraints read again behind the clock tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which only the built tree
# gives, so every stage from the tree on reads the constraints afresh.

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
