# ----------------------------------------------------------------------------
# test_top.tcl
# Func model captured by kit registers at one corner
# ----------------------------------------------------------------------------

source flow/handoff/libraries.tcl
source flow/handoff/modes.tcl
required_env {HANDOFF_DIR HANDOFF_CORNER CHECK_TOP CHECK_DIR TECH_LEF SC_LEF}

set corner $::env(HANDOFF_CORNER)
set design $::env(DESIGN_NAME)

read_lef $::env(TECH_LEF)
foreach path [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $path
}
read_lef $::env(HANDOFF_DIR)/lef/$design.lef
read_corner $corner
read_liberty $::env(HANDOFF_DIR)/lib/[model_name $design func $corner].lib
read_verilog $::env(CHECK_TOP)
link_design ${design}_top

# ----------------------------------------------------------------------------
# Balance point
# ----------------------------------------------------------------------------

# The reference arrival of clk at the corner in the views' clock report
set balance_point ""
set file [open $::env(HANDOFF_DIR)/reports/clocks.txt]
foreach line [split [read $file] \n] {
    regexp "^clk\\s+$corner\\s+(\\S+)\\s" $line -> balance_point
}
close $file
if {![string is double -strict $balance_point]} {
    error "test top: reports/clocks.txt gives no clk arrival at $corner"
}

source flow/handoff/test_top.sdc

# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------

set registers [get_pins capture_*/D]
if {![llength $registers]} {
    error "test top: no capturing register"
}

# Worst slack of each check, and the earliest change at a register after
# its capturing edge
proc capture_figures {file clocks edge} {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -to $::registers -path_delay $delay \
                      -group_path_count 1000 -endpoint_path_count 1]
        if {![llength $ends]} {
            error "test top: no $check path to the capturing registers with $clocks clocks"
        }
        set worst ""
        set earliest ""
        foreach end $ends {
            set pin [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            set arrival [expr {[get_property $end arrival] - $edge}]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $pin]
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
                set earliest [list $arrival $pin]
            }
        }
        puts $file [format "%s\t%s\t%.1f\t%s" $clocks $check {*}$worst]
        if {$check eq "hold"} {
            puts $file [format "%s\tearliest\t%.1f\t%s" $clocks {*}$earliest]
        }
    }
}

set file [open $::env(CHECK_DIR)/test_top_$corner.tsv w]
puts $file "corner\t$corner"
puts $file [format "balance\t%.1f" $balance_point]

set_propagated_clock [all_clocks]
capture_figures $file propagated $balance_point

# A top timed with ideal clocks puts its registers at the ideal edge, as it
# does the block's clock pin.
unset_propagated_clock [all_clocks]
set_clock_latency -source 0 [get_clocks capture_clk]
capture_figures $file ideal 0
close $file

puts "Test top at $corner: [llength $registers] capturing registers, balance point $balance_point ps"
