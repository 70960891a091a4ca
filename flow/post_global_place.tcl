# ----------------------------------------------------------------------------
# post_global_place.tcl
# Port buffers released and scan chains stitched
# ----------------------------------------------------------------------------

# Port buffers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            $inst setDoNotTouch 0
        }
    }
}

# Scan chains

source flow/scan_stitch.tcl

# Spare cells

# The flow sources this hook inside a procedure, and the spare script's
# procedures share its variables as globals.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) eq "1"} {
    uplevel #0 source flow/spares.tcl
}
