# ----------------------------------------------------------------------------
# clock_balance.tcl
# Register clock delayed to the core clock's arrival
# ----------------------------------------------------------------------------

# axi_clk is divided from clk outside the block and in phase with it at the
# ports, and about 600 configuration bits and the status events cross
# between the two. Its small tree in the strip ends well before the core
# tree, so buffers are added at its root until the mean register arrivals
# at the slow corner agree within a few picoseconds.

set balance_cell      BUFx4_ASAP7_75t_L
set balance_tolerance 6.0
set balance_limit     16

# A layout may ask axi_clk to arrive later than clk by an offset, at the
# corner it names, which takes the hold windows of the configuration paths
# into the shadow (flow/grade_1125.mk).
set balance_offset 0.0
set balance_corner slow
if {[info exists ::env(AXI_CLOCK_DELAY_PS)]} {
    set balance_offset $::env(AXI_CLOCK_DELAY_PS)
    set balance_corner $::env(AXI_CLOCK_DELAY_CORNER)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port  [$block findBTerm axi_clk]
set box   [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

estimate_parasitics -placement
set added 0
while {$added < $balance_limit} {
    set gap [expr {[mean_clock_arrival clk $balance_corner] - [mean_clock_arrival axi_clk $balance_corner]}]
    if {$gap + $balance_offset < $balance_tolerance} {
        break
    }
    insert_buffer -buffer_cell $balance_cell -net [$port getNet] \
        -location [list $port_x [expr {3.0 + 0.3 * $added}]] \
        -buffer_name axi_clock_delay_$added -net_name axi_clock_delay_$added
    estimate_parasitics -placement
    incr added
}
puts [format "Clock balance: %d buffers at the axi_clk root, clk arrives %.1f ps after axi_clk" $added $gap]
