# ----------------------------------------------------------------------------
# weak_clock_buffer.tcl
# Final database with one leaf clock buffer made weak
# ----------------------------------------------------------------------------

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# The buffer that drives the most clock pins is swapped for the weakest
# buffer of the library, so its sinks see a slow edge.
set leaf  NULL
set count 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set sinks 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr sinks
        }
    }
    if {$sinks > $count} {
        set leaf  $inst
        set count $sinks
    }
}
if {$leaf eq "NULL"} {
    error "weak_clock_buffer.tcl: no leaf clock buffer"
}

set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set was  [[$leaf getMaster] getName]
$leaf swapMaster $weak
write_db $::env(FAULT_DB)
puts "Weak clock buffer: [$leaf getName] ($was, $count clock pins) is now BUFx2_ASAP7_75t_L"
