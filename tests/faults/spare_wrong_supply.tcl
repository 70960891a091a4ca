# ----------------------------------------------------------------------------
# spare_wrong_supply.tcl
# Placed database with one pixel spare on VDD
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set pixel {}
foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {[string match spare_* [$inst getName]] && $group ne "NULL" && [$group getName] eq "PD_PIX"} {
        lappend pixel [$inst getName]
    }
}
if {[llength $pixel] == 0} {
    puts "Wrong supply: no spare in the pixel domain"
    exit 1
}

set inst  [$block findInst [lindex [lsort $pixel] 0]]
set power [$inst findITerm VDD]
$inst setDoNotTouch 0
$power connect [$block findNet VDD]
$power setSpecial
$inst setDoNotTouch 1

write_db $::env(FAULT_DB)
puts "Wrong supply: [$inst getName] moved onto VDD in $::env(FAULT_DB)"
