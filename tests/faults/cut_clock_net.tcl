# ----------------------------------------------------------------------------
# cut_clock_net.tcl
# Final database with one leaf clock net cut
# ----------------------------------------------------------------------------

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# The net that feeds the most clock pins is a leaf of a tree, and its
# registers lose their clock when the pins leave it.
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend loads $iterm
        }
    }
    return $loads
}

set leaf  NULL
set loads {}
foreach net [$block getNets] {
    set found [clock_loads $net]
    if {[llength $found] > [llength $loads]} {
        set leaf  $net
        set loads $found
    }
}
if {$leaf eq "NULL"} {
    puts "Cut clock: no clock pin found"
    exit 1
}

foreach iterm $loads {
    $iterm disconnect
}
write_db $::env(FAULT_DB)
puts "Cut clock: [llength $loads] clock pins taken off [$leaf getName]"
