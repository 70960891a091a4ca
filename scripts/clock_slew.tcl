# ----------------------------------------------------------------------------
# clock_slew.tcl
# Slew at every clock-tree pin in one mode and corner
# ----------------------------------------------------------------------------

# Runs in the flow's environment with CLOCK_DB, CLOCK_SPEF, CLOCK_MODE,
# CLOCK_CORNER (slow, typical or fast) and CLOCK_OUT set. Every pin of the
# clock trees, from the clock ports through buffers and clock gates to the
# register and macro clock pins, is held to the library's default maximum
# transition. At the typical corner the register and macro clock pins are
# also held to the specification's 60 ps.

set mode    $::env(CLOCK_MODE)
set corner  $::env(CLOCK_CORNER)
set sink_limit 60.0
set ::problems 0

proc problem {text} {
    incr ::problems
    if {$::problems <= 20} {
        puts "Clock slew: $text"
    }
}

file delete -force $::env(CLOCK_OUT)

# ----------------------------------------------------------------------------
# Libraries, design and constraints
# ----------------------------------------------------------------------------

switch $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    typical {
        set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIB) \
                           $::env(DRIVER_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz]
    }
    default { error "clock_slew.tcl: unknown corner $corner" }
}

# The limit is the smallest default_max_transition of the cell libraries.
set library_limit ""
foreach library $libraries {
    read_liberty $library
    if {[string match *fakeram* $library]} {
        continue
    }
    set line [exec sh -c "zcat -f '$library' 2>/dev/null | grep -m 1 default_max_transition"]
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> value]} {
        error "clock_slew.tcl: unread limit in $library: $line"
    }
    if {$library_limit eq "" || $value < $library_limit} {
        set library_limit $value
    }
}
if {$library_limit eq ""} {
    error "clock_slew.tcl: no default_max_transition in the libraries"
}

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# ----------------------------------------------------------------------------
# Clock-tree pins
# ----------------------------------------------------------------------------

# Nets are followed from the clock ports through every cell whose output is
# a clock again: buffers, inverters and the clock gates' GCLK. A register or
# macro clock pin ends the walk.
set block   [ord::get_db_block]
set pending {}
foreach port {clk axi_clk} {
    lappend pending [[$block findBTerm $port] getNet]
}
set seen  {}
set pins  {}
set sinks {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name   "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend pins $name
        if {![$iterm isInputSignal]} {
            continue
        }
        set output ""
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set output [$inst findITerm Y]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
        } else {
            lappend sinks $name
        }
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend pins "[$inst getName]/[[$output getMTerm] getName]"
            lappend pending [$output getNet]
        }
    }
}
set pins [lsort -unique $pins]
set sink_set {}
foreach name $sinks {
    dict set sink_set $name 1
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

set worst 0.0
set worst_pin ""
set worst_sink 0.0
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        problem "$name is not in the timing graph"
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        problem "$name has no slew"
        continue
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $library_limit} {
        problem [format "%s: %.1f ps over the library's %.1f ps" $name $slew $library_limit]
    }
    if {[dict exists $sink_set $name]} {
        set worst_sink [expr {max($worst_sink, $slew)}]
        if {$corner eq "typical" && $slew > $sink_limit} {
            problem [format "%s: %.1f ps at a clock sink, over %.1f ps" $name $slew $sink_limit]
        }
    }
}

if {[llength $sinks] < 1000} {
    problem "only [llength $sinks] clock sinks reached from the clock ports"
}
if {$::problems > 0} {
    puts "Clock slew: $mode at $corner failed with $::problems problems"
    exit 1
}

set output [open $::env(CLOCK_OUT) w]
puts $output [format "%s\t%s\t%d\t%d\t%.1f\t%s\t%.1f\t%.1f" $mode $corner [llength $pins] \
                  [llength $sinks] $worst $worst_pin $worst_sink $library_limit]
close $output
puts [format "Clock slew: %s at %s, %d pins, %d sinks, worst %.1f ps at %s, worst sink %.1f ps, limit %.1f ps" \
          $mode $corner [llength $pins] [llength $sinks] $worst $worst_pin $worst_sink $library_limit]
