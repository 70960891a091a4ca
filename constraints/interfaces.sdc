# ----------------------------------------------------------------------------
# interfaces.sdc
# Port budgets of the functional modes
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set core_reference     [at_mean_arrival clk]
set register_reference [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------------
# Pixel input and output
# ----------------------------------------------------------------------------

set pixel_inputs  [get_ports {pix_in_valid pix_in_sof pix_in_eol pix_in_data[*]}]
set pixel_outputs [get_ports {pix_out_valid pix_out_sof pix_out_eol pix_out_data[*]}]

set_input_delay  {*}$core_reference -max 355 $pixel_inputs
set_input_delay  {*}$core_reference -min 0   $pixel_inputs
set_output_delay {*}$core_reference -max 400 $pixel_outputs
set_output_delay {*}$core_reference -min 0   $pixel_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------------

set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                           axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                            axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]

set_input_delay  {*}$register_reference -max 980 $axi_inputs
set_input_delay  {*}$register_reference -min 0   $axi_inputs
set_output_delay {*}$register_reference -max 980 $axi_outputs
set_output_delay {*}$register_reference -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Power control
# ----------------------------------------------------------------------------

set power_inputs [get_ports {pwr_iso_en pwr_pix_rst_n}]

set_input_delay  {*}$core_reference -max 445 $power_inputs
set_input_delay  {*}$core_reference -min 0   $power_inputs
set_output_delay {*}$core_reference -max 400 [get_ports pwr_pix_busy]
set_output_delay {*}$core_reference -min 0   [get_ports pwr_pix_busy]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 17 to 19 run through the register bank on axi_clk.
set core_scan_inputs      [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                      scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                                      scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
                                      scan_in[20]}]
set core_scan_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                      scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
                                      scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]
                                      scan_out[20]}]
set register_scan_inputs  [get_ports {scan_in[17] scan_in[18] scan_in[19]}]
set register_scan_outputs [get_ports {scan_out[17] scan_out[18] scan_out[19]}]

set_input_delay  {*}$core_reference     -max 445 $core_scan_inputs
set_input_delay  {*}$core_reference     -min 0   $core_scan_inputs
set_output_delay {*}$core_reference     -max 400 $core_scan_outputs
set_output_delay {*}$core_reference     -min 0   $core_scan_outputs
set_input_delay  {*}$register_reference -max 445 $register_scan_inputs
set_input_delay  {*}$register_reference -min 0   $register_scan_inputs
set_output_delay {*}$register_reference -max 400 $register_scan_outputs
set_output_delay {*}$register_reference -min 0   $register_scan_outputs
