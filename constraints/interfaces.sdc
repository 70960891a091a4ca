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

# Three chains run through the register bank on axi_clk, the others on clk.
source constraints/scan_ports.sdc

set core_scan_inputs      [get_ports [concat scan_en $pixel_scan_in $core_scan_in]]
set core_scan_outputs     [get_ports [concat $pixel_scan_out $core_scan_out]]
set register_scan_inputs  [get_ports $register_scan_in]
set register_scan_outputs [get_ports $register_scan_out]

set_input_delay  {*}$core_reference     -max 445 $core_scan_inputs
set_input_delay  {*}$core_reference     -min 0   $core_scan_inputs
set_output_delay {*}$core_reference     -max 400 $core_scan_outputs
set_output_delay {*}$core_reference     -min 0   $core_scan_outputs
set_input_delay  {*}$register_reference -max 445 $register_scan_inputs
set_input_delay  {*}$register_reference -min 0   $register_scan_inputs
set_output_delay {*}$register_reference -max 400 $register_scan_outputs
set_output_delay {*}$register_reference -min 0   $register_scan_outputs
