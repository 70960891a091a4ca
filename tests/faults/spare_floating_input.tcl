# ----------------------------------------------------------------------------
# spare_floating_input.tcl
# Placed database with one spare gate input left open
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![regexp {^(TIE|SDF)} [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    }
}
if {[llength $gates] == 0} {
    puts "Floating input: no spare gate found"
    exit 1
}

set inst  [$block findInst [lindex [lsort $gates] 0]]
set input NULL
foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
    }
}

# odb refuses to disconnect a pin of an untouchable cell or net
set net [$input getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$input disconnect
$net setDoNotTouch 1
$inst setDoNotTouch 1

write_db $::env(FAULT_DB)
puts "Floating input: [$inst getName]/[[$input getMTerm] getName] disconnected in $::env(FAULT_DB)"
