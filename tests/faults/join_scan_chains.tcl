# ----------------------------------------------------------------------------
# join_scan_chains.tcl
# Placed database with two scan chains joined
# ----------------------------------------------------------------------------

# The first flop of chain 1 takes its scan input from the last flop of
# chain 0, so chain 0 holds both chains and exceeds the length limit.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Routed chains also pass hold buffers and inverters between flops
proc next_scan_input {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    if {$depth >= 8} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set found [next_scan_input [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

set net [[$block findBTerm "scan_in\[0\]"] getNet]
while {[set iterm [next_scan_input $net]] ne "NULL"} {
    set net [[[$iterm getInst] findITerm QN] getNet]
}
set tail $net

set first [next_scan_input [[$block findBTerm "scan_in\[1\]"] getNet]]
$first disconnect
$first connect $tail

write_db $::env(FAULT_DB)
puts "Joined chain 1 behind chain 0 in $::env(FAULT_DB)"
