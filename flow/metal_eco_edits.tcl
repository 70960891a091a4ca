# ----------------------------------------------------------------------------
# metal_eco_edits.tcl
# Edits of a metal-only change, applied to the loaded design
# ----------------------------------------------------------------------------

# Sourced by flow/metal_eco_route.tcl and flow/metal_eco_apply.tcl after
# read_db, with ::report open. Applies the edits of METAL_ECO_EDITS and leaves
# the nets they touch in ::changed, the pins that leave a net in ::lost and
# the spare inputs that join a net in ::links. An edit file holds one edit a
# line ('#' starts a comment):
#
#   input  SPARE PIN NET    the spare's input leaves its tie and joins NET
#   output SPARE PIN NET    the spare's output drives the new net NET
#   load   CELL  PIN NET    the cell's input leaves its net and joins NET,
#                           a spare's output net of this file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc say {text} {
    puts "Metal ECO: $text"
    puts $::report $text
}

proc fail {text} {
    puts "Metal ECO FAILED: $text"
    puts $::report "FAILED: $text"
    close $::report
    exit 1
}

proc supply_of {inst} {
    set power [$inst findITerm VDD]
    if {$power eq "NULL" || [$power getNet] eq "NULL"} {
        return none
    }
    return [[$power getNet] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance between two cells' centres, in um
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no cell $name"
    }
    return $inst
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

# The cells on a net other than the given one, by their output pins
proc drivers_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

proc is_tie {net} {
    foreach inst [drivers_of $net] {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set handle [open $::env(METAL_ECO_EDITS)]
set edits {}
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ni {input output load}} {
        fail "unread edit line '$line'"
    }
    lappend edits $line
}
close $handle
if {[llength $edits] == 0} {
    fail "the edit file holds no edit"
}

set changed {}
set spares  {}
set created {}
set lost    {}
set links   {}

# Outputs first, so that load edits find their nets
foreach kind {output input load} {
    foreach edit $edits {
        lassign $edit what name pin_name net_name
        if {$what ne $kind} {
            continue
        }
        set inst  [cell $name]
        set iterm [pin $inst $pin_name]
        switch $what {
            output {
                if {![string match spare_* $name] || ![$iterm isOutputSignal]} {
                    fail "$name/$pin_name is no spare output"
                }
                if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                    fail "$name/$pin_name already drives [[$iterm getNet] getName]"
                }
                if {[$block findNet $net_name] ne "NULL"} {
                    fail "net $net_name exists already"
                }
                set new [odb::dbNet_create $block $net_name]
                $inst setDoNotTouch 0
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $new
                $inst setDoNotTouch 1
                dict set created $net_name $inst
                lappend spares $inst
                lappend changed $new
                say [format "output %s (%s, %s) %s drives new net %s" $name [[$inst getMaster] getName] \
                         [supply_of $inst] $pin_name $net_name]
            }
            input {
                if {![string match spare_* $name] || ![$iterm isInputSignal]} {
                    fail "$name/$pin_name is no spare input"
                }
                set tie [$iterm getNet]
                if {$tie eq "NULL" || ![is_tie $tie]} {
                    fail "$name/$pin_name is not on a tie net"
                }
                set target [net $net_name]
                set source [lindex [drivers_of $target] 0]
                if {$source eq ""} {
                    fail "net $net_name has no driver"
                }
                if {[supply_of $source] ne [supply_of $inst]} {
                    fail "$name on [supply_of $inst] would read $net_name from [supply_of $source]"
                }
                $inst setDoNotTouch 0
                $tie setDoNotTouch 0
                $iterm disconnect
                $iterm connect $target
                $tie setDoNotTouch 1
                $inst setDoNotTouch 1
                lappend changed $tie $target
                lappend lost [list [$tie getName] $iterm]
                lappend links [list $net_name $iterm]
                say [format "input %s/%s leaves tie net %s and reads %s from %s (%s), %.1f um" $name $pin_name \
                         [$tie getName] $net_name [$source getName] [[$source getMaster] getName] \
                         [distance $inst $source]]
            }
            load {
                if {![dict exists $created $net_name]} {
                    fail "$name/$pin_name would join $net_name, which no output edit creates"
                }
                if {![$iterm isInputSignal] || [string match spare_* $name]} {
                    fail "$name/$pin_name is no load pin of the design"
                }
                set old [$iterm getNet]
                if {$old eq "NULL"} {
                    fail "$name/$pin_name is unconnected"
                }
                set spare [dict get $created $net_name]
                if {[supply_of $spare] ne [supply_of $inst]} {
                    fail "$name on [supply_of $inst] would read a spare on [supply_of $spare]"
                }
                $iterm disconnect
                $iterm connect [net $net_name]
                lappend changed $old
                lappend lost [list [$old getName] $iterm]
                say [format "load %s/%s leaves net %s (%d pins left) for %s, %.1f um from %s" $name $pin_name \
                         [$old getName] [llength [$old getITerms]] $net_name [distance $inst $spare] [$spare getName]]
            }
        }
    }
}

# Every spare that the file names must both read and drive
foreach spare [lsort -unique $spares] {
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [is_tie [$iterm getNet]]} {
            say "[$spare getName]/[[$iterm getMTerm] getName] stays on its tie"
        }
    }
}

set changed [lsort -unique $changed]

