# ----------------------------------------------------------------------------
# pdn.tcl
# Power grids of the always-on and pixel domains
# ----------------------------------------------------------------------------

source flow/domains.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

foreach {name type} {VDD POWER VDD_PIX POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
connect_supplies

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

set_voltage_domain -name CORE   -power VDD     -ground VSS
set_voltage_domain -name PD_PIX -power VDD_PIX -ground VSS -region PD_PIX

# ----------------------------------------------------------------------------
# Cell grids
# ----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5, M6 and M7, and the mesh on M8 and M9,
# which carry power only. The mesh reaches the cells through M7 straps and
# not through stacks from M5: the M6 and M7 pads of such stacks under a
# 1.6 um M8 strap break the deck's largest M6 width (M6.W.2) and the V7
# enclosure (V7.M7.EN.1). The vias from M6 to M8 and from M8 to M9 take
# the cut pitches that the kit's via spacing rules need.
foreach {grid domain} {always_on CORE pixel PD_PIX} {
    define_pdn_grid -name $grid -voltage_domains $domain -pins {M9}

    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid $grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 1.0   -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid $grid -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.0
    add_pdn_stripe -grid $grid -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.0

    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' M4 supply pins join the pixel M5 straps that cross them.
define_pdn_grid -name macros -macro -default -voltage_domains PD_PIX -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
