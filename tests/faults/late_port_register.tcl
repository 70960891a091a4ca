# ----------------------------------------------------------------------------
# late_port_register.tcl
# Final database with one port register clocked late
# ----------------------------------------------------------------------------

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Four buffers go between the register of pix_out_valid and its clock leaf,
# at the register's place. Their new nets have no parasitics, so only the
# cells' delay is added.
set register [$block findInst {u_output.pix_out_valid$_SDFF_PP0_}]
if {$register eq "NULL"} {
    error "late_port_register.tcl: no pix_out_valid register"
}
set clock_pin [$register findITerm CLK]
set net       [$clock_pin getNet]
set master    [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set location  [$register getLocation]
$clock_pin disconnect
for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block $master late_clock_buffer_$index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
write_db $::env(FAULT_DB)
puts "Late port register: [$register getName] clocked through 4 added buffers"
