# ----------------------------------------------------------------------------
# pixel_region.tcl
# Pixel voltage domain and the always-on strip
# ----------------------------------------------------------------------------

# The always-on strip is the east 30 um of the die over its full height.
# The pixel domain takes the rest of the core, less a seam of about 20
# sites. The rows are cut at the seam, so the VDD and VDD_PIX rails never
# meet and each domain's rows end in its own end caps.

set strip_width 30.0
set seam_width  1.08

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set core_x0    [expr {[$core xMin] / double($dbu)}]
set core_y0    [expr {[$core yMin] / double($dbu)}]
set core_y1    [expr {[$core yMax] / double($dbu)}]
set strip_x0   [expr {[$die xMax] / double($dbu) - $strip_width}]
set seam_x0    [expr {$core_x0 + $site_width * floor(($strip_x0 - $seam_width - $core_x0) / $site_width)}]
set seam_x1    [expr {$core_x0 + $site_width * ceil(($strip_x0 - $core_x0) / $site_width)}]

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

# Synthesis keeps the border of u_pixel and names every cell in it after
# the instance, so membership follows the name. Every other cell belongs in
# the strip, which is a region too, because global placement lets cells
# that belong to no region into any. It needs some rows outside every
# region, so the strip's region stops 40 sites short of the core's east
# edge. Cells that the flow puts there are always-on as well.
set sliver 2.16

create_voltage_domain PD_PIX -area [list $core_x0 $core_y0 $seam_x0 $core_y1]
set pixel_group [lindex [[$block findRegion PD_PIX] getGroups] 0]

set strip [odb::dbRegion_create $block ALWAYS_ON]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [expr {round($seam_x1 * $dbu)}] [$core yMin] \
    [expr {[$core xMax] - round($sliver * $dbu)}] [$core yMax]
set strip_group [odb::dbGroup_create $strip ALWAYS_ON]

set members 0
foreach inst [$block getInsts] {
    if {[string match {u_pixel.*} [$inst getName]]} {
        $pixel_group addInst $inst
        incr members
    } else {
        $strip_group addInst $inst
    }
}

# ----------------------------------------------------------------------------
# Seam
# ----------------------------------------------------------------------------

set seam_left  [expr {round($seam_x0 * $dbu)}]
set seam_right [expr {round($seam_x1 * $dbu)}]
set cut 0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMin] >= $seam_left || [$bounds xMax] <= $seam_right} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set pitch  [$site getWidth]
    set x0     [$bounds xMin]
    set x1     [$bounds xMax]
    set y      [$bounds yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_pixel $site $x0 $y $orient HORIZONTAL \
        [expr {($seam_left - $x0) / $pitch}] $pitch
    odb::dbRow_create $block ${name}_always_on $site $seam_right $y $orient HORIZONTAL \
        [expr {($x1 - $seam_right) / $pitch}] $pitch
    incr cut
}

odb::dbBlockage_create $block $seam_left [$core yMin] $seam_right [$core yMax]

puts [format "Domains: pixel x %.3f to %.3f um with %d instances, strip from %.3f um, %d rows cut" \
          $core_x0 $seam_x0 $members $seam_x1 $cut]
