# ----------------------------------------------------------------------------
# ports.tcl
# A buffer at every switching port
# ----------------------------------------------------------------------------

# Setup repair may take out a port buffer where the port drives a single
# register, as it did at the register reset. Every input that reaches other
# than buffers, and every output driven by other than a buffer, gets one
# again. The clock ports are the roots of their trees.

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk axi_clk}} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
                set bare 1
            }
            if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![is_buffer [$iterm getInst]]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        set box [$bterm getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name port_buffer_$added -net_name port_net_$added
        incr added
    }
    puts "Ports: $added bare ports buffered"
}
