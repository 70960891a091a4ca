# ----------------------------------------------------------------------------
# budgets.tcl
# Worst slack of every port against each clock
# ----------------------------------------------------------------------------

# Every port gets zero external delay against one clock at a time, and the
# worst slack of the paths that both start and end on that clock is written.
# The model and the routed design are measured by the same procedure.

proc port_budgets {path} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set inputs  [lmap port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        get_full_name $port
    }]
    set outputs [lmap port [all_outputs] {get_full_name $port}]

    set file [open $path w]
    set count 0
    foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
        set_input_delay  0 -clock $clock [get_ports $inputs]
        set_output_delay 0 -clock $clock [get_ports $outputs]
        foreach direction {input output} {
            set ports [expr {$direction eq "input" ? $inputs : $outputs}]
            foreach port $ports {
                foreach delay {max min} {
                    if {$direction eq "input"} {
                        set ends [find_timing_paths -from [get_ports $port] -path_delay $delay \
                                      -group_path_count 100000 -endpoint_path_count 1]
                    } else {
                        set ends [find_timing_paths -to [get_ports $port] -path_delay $delay \
                                      -group_path_count 100000 -endpoint_path_count 100000]
                    }
                    set worst ""
                    foreach end $ends {
                        if {[get_full_name [get_property $end startpoint_clock]] ne $clock
                            || [get_full_name [get_property $end endpoint_clock]] ne $clock} {
                            continue
                        }
                        set slack [get_property $end slack]
                        if {$worst eq "" || $slack < $worst} {
                            set worst $slack
                        }
                    }
                    if {$worst ne ""} {
                        puts $file [format "%s\t%s\t%s\t%s\t%.3f" $clock $port $direction $delay $worst]
                        incr count
                    }
                }
            }
        }
    }
    close $file
    if {$count == 0} {
        error "budgets: no port has a timed path"
    }
    puts "Budgets: $count port slacks written to $path"
}
