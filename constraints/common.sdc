# ----------------------------------------------------------------------------
# common.sdc
# Clocks, variation, drivers, loads and resets
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The register clock is divided from the core clock outside the block and
# stays in phase with it, so both are created on their ports and timed together.
create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name axi_clk -period $register_period [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro has a typical view only, so its arcs take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [all_outputs]
set_load 10 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set_load 10 [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and axi_rst_n assert asynchronously and are released through the
# reset synchronizers, so they get no input delay. A bound of one core period
# keeps their nets to the synchronizers short (constraints/period.sdc).
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]

# Removal at the synchronizers' first stages is settled by the synchronizer,
# which holds the reset for two edges after release.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
