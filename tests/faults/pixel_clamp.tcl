# ----------------------------------------------------------------------------
# pixel_clamp.tcl
# Routed database with one clamp on the pixel rail
# ----------------------------------------------------------------------------

# The clamp of scan_out[0] joins the pixel domain and takes its supply from
# VDD_PIX, as a clamp renamed by repair once did.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_out\[0\]"] getNet]
while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
    }
    set net [[$driver findITerm A] getNet]
}

set pixel [lindex [[$block findRegion PD_PIX] getGroups] 0]
if {[$driver getGroup] ne "NULL"} {
    [$driver getGroup] removeInst $driver
}
$pixel addInst $driver
[$driver findITerm VDD] connect [$block findNet VDD_PIX]

write_db $::env(FAULT_DB)
puts "Moved [$driver getName] to VDD_PIX in $::env(FAULT_DB)"
