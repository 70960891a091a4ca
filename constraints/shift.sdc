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

set register_inputs  [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                                 axi_bready axi_arvalid axi_araddr[*] axi_rready
                                 scan_in[17] scan_in[18] scan_in[19]}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                                 axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]
                                 scan_out[17] scan_out[18] scan_out[19]}]
set core_inputs      [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_data[*]
                                 pwr_iso_en pwr_pix_rst_n scan_en
                                 scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                 scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                                 scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
                                 scan_in[20]}]
set core_outputs     [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_data[*] pwr_pix_busy
                                 scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                 scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
                                 scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]
                                 scan_out[20]}]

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
               -to   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                   scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                   scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                                   scan_out[15] scan_out[16]}]
