# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift at 100 MHz on both clock ports
# ----------------------------------------------------------------------------

# The grade's periods set the reset ports' bound, as in the functional
# modes; both clocks then shift at 10 ns.
source constraints/period.sdc
set core_period     10000
set register_period 10000

source constraints/common.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en stays free, so its tree to the scan flops and to the clock gates'
# test enables is timed against its port budget, next to the shift paths.

# The pixel domain is on while shifting, so the clamps stay open.
set_case_analysis 0 [get_ports pwr_iso_en]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port gets half of the shift period, counted from the mean arrival.
source /opt/signoff/sdc.tcl

set core_reference     [at_mean_arrival clk]
set register_reference [at_mean_arrival axi_clk]
set half_period        5000

source constraints/scan_ports.sdc

set register_inputs  [get_ports [concat {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                                         axi_bready axi_arvalid axi_araddr[*] axi_rready} $register_scan_in]]
set register_outputs [get_ports [concat {axi_awready axi_wready axi_bvalid axi_bresp[*]
                                         axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]} $register_scan_out]]
set core_inputs      [get_ports [concat {pix_in_valid pix_in_sof pix_in_eol pix_in_data[*]
                                         pwr_iso_en pwr_pix_rst_n scan_en} $pixel_scan_in $core_scan_in]]
set core_outputs     [get_ports [concat {pix_out_valid pix_out_sof pix_out_eol pix_out_data[*]
                                         pwr_pix_busy} $pixel_scan_out $core_scan_out]]

set_input_delay  {*}$core_reference     -max $half_period $core_inputs
set_input_delay  {*}$core_reference     -min 0            $core_inputs
set_output_delay {*}$core_reference     -max $half_period $core_outputs
set_output_delay {*}$core_reference     -min 0            $core_outputs
set_input_delay  {*}$register_reference -max $half_period $register_inputs
set_input_delay  {*}$register_reference -min 0            $register_inputs
set_output_delay {*}$register_reference -max $half_period $register_outputs
set_output_delay {*}$register_reference -min 0            $register_outputs

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# scan_en reaches the pixel scan outputs through the clamp enable. The tester
# strobes scan_out only while scan_en has stood still for a whole shift
# cycle, which the scan shift testbench asserts, so this port-to-port path is
# never captured.
set_false_path -from [get_ports scan_en] \
               -to   [get_ports $pixel_scan_out]
