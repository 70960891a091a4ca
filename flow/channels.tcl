# ----------------------------------------------------------------------------
# channels.tcl
# Macro channels opened to buffers after placement
# ----------------------------------------------------------------------------

# The hard blockages inside the channels only kept logic out during
# placement. The soft ones stay, so later steps put only buffers there.

set block [ord::get_db_block]

set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}

set opened 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach channel $soft {
        if {![$blockage isSoft] && [$box xMin] > [$channel xMin] && [$box xMax] < [$channel xMax]} {
            odb::dbBlockage_destroy $blockage
            incr opened
            break
        }
    }
}

puts "Channels: $opened placement blockages removed, soft blockages kept"
