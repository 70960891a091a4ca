# ----------------------------------------------------------------------------
# test_top.sdc
# Clocks of the test top that captures the block's outputs
# ----------------------------------------------------------------------------

source constraints/period.sdc

# The top's registers have their own clock port, clocked at the block's
# balance point, which the session sets as balance_point before it reads
# this file.
create_clock -name clk         -period $core_period [get_ports clk]
create_clock -name capture_clk -period $core_period [get_ports capture_clk]
set_clock_latency -source $balance_point [get_clocks capture_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_input_transition 20 [get_ports {clk capture_clk}]

# The block's own derate, on the model's arcs and the kit registers alike
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
