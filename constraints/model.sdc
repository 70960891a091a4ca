# ----------------------------------------------------------------------------
# model.sdc
# Functional mode for the block's timing models
# ----------------------------------------------------------------------------

# The models carry the block's own delays. The port drivers, loads, clock
# uncertainty and on-chip variation belong to the top, which times the block
# with its own, so none of them is set here. A driving cell on the ports
# would be counted into every arc of the model.

source constraints/period.sdc

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name axi_clk -period $register_period [get_ports axi_clk]
set_propagated_clock [all_clocks]

# Scan shift is off.
set_case_analysis 0 [get_ports scan_en]
