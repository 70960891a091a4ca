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
