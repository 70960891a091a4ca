# ----------------------------------------------------------------------------
# spare_trial_moved.tcl
# Spare trial with its pixel buffer one site off
# ----------------------------------------------------------------------------

read_db $::env(TRIAL_DB)
set block [ord::get_db_block]

set spare NULL
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_buf_1$} [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"
        && [[[$inst findITerm VDD] getNet] getName] eq "VDD_PIX"} {
        set spare $inst
        break
    }
}
if {$spare eq "NULL"} {
    puts "Moved spare: no wired pixel spare buffer found"
    exit 1
}

set site [[lindex [$block getRows] 0] getSite]
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + [$site getWidth]}] $y
$spare setPlacementStatus FIRM

write_def $::env(FAULT_DEF)
puts "Moved spare: [$spare getName] moved by [$site getWidth] database units in $::env(FAULT_DEF)"
