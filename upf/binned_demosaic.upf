# ----------------------------------------------------------------------------
# binned_demosaic.upf
# Switched pixel supply and always-on supply
# ----------------------------------------------------------------------------

upf_version 2.1

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

create_power_domain PD_TOP -include_scope
create_power_domain PD_PIX -elements {u_pixel}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# VDD_PIX is switched off the die by the power management IC, so the block
# holds no power switch and takes both supplies as ports.
create_supply_port VDD
create_supply_port VDD_PIX
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_PIX
create_supply_net VSS

connect_supply_net VDD     -ports VDD
connect_supply_net VDD_PIX -ports VDD_PIX
connect_supply_net VSS     -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD     -primary_ground_net VSS
set_domain_supply_net PD_PIX -primary_power_net VDD_PIX -primary_ground_net VSS

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------

add_port_state VDD     -state {ON 0.70}
add_port_state VDD_PIX -state {ON 0.70} -state {OFF off}
add_port_state VSS     -state {ON 0.00}

create_pst block_states -supplies {VDD VDD_PIX VSS}
add_pst_state pixel_on  -pst block_states -state {ON ON  ON}
add_pst_state pixel_off -pst block_states -state {ON OFF ON}

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------

# Every output of u_pixel is clamped to 0 by an AND gate in u_output, in the
# always-on domain, enabled by pwr_iso_en | (iso_hold & ~scan_en). The clamps
# are in the RTL, so no isolation cell is to be inserted.
set_isolation iso_pixel_outputs -domain PD_PIX -applies_to outputs -no_isolation

# Both domains run at the same voltage, so no level shifter is needed.
set_level_shifter shift_pixel -domain PD_PIX -applies_to both -no_shift
