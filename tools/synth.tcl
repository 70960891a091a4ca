# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of the block at the slow corner
# ----------------------------------------------------------------------------

lassign $argv rtl_dir out_dir macro_lib
set top      binned_demosaic
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first, so it sets the units and stays the main flavour. The RVT buffer
# library only provides the port driver of the constraints.
set libraries {}
foreach flavour {LVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend libraries $macro_lib

# Flops map to DFFHQN, whose scan twin SDFH is swapped in after the floorplan.
# DFFHQx4 has no twin, negative-edge flops and latches have no use here.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
    SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
}

foreach library $libraries {
    read_liberty -dont_use $dont_use $library
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_2048x39.lef
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and number, so that equivalence and
# the register checks of sign-off pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The pixel domain keeps its border, so no logic moves between the switched
# and the always-on supply. The netlist is written flat, and made-up names
# begin with the domain's instance path, which the floorplan sorts by.
set_keep_hierarchy -in_place pixel_domain

read_rtl -top $top {*}[lsort [glob $rtl_dir/*.v]]
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Instantiated clock gates stay as written.
set_dont_touch [get_cells -hierarchical *u_gate_*]

# A new layout keeps each clamp of the output stage as one gate of its pixel
# net and the clamp enable (KEEP_CLAMP_NETS = 1). Otherwise synthesis may read
# a pixel net through an always-on inverter, whose input floats while
# VDD_PIX is off.
if {[info exists ::env(KEEP_CLAMP_NETS)] && $::env(KEEP_CLAMP_NETS) eq "1"} {
    set clamp_nets {}
    foreach pattern {
        u_output.clamp_open u_output.valid_clamped u_output.sof_clamped u_output.eol_clamped
        u_output.busy_clamped u_output.data_clamped* u_output.events* u_output.scan_out_pixel*
    } {
        set nets [get_nets -quiet $pattern]
        if {[llength $nets] == 0} {
            error "KEEP_CLAMP_NETS: no net $pattern in the output stage"
        }
        lappend clamp_nets {*}$nets
    }
    set_dont_touch $clamp_nets
    puts "Clamps: [llength $clamp_nets] clamp and enable nets kept"
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high

file mkdir $out_dir
report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_design_area            > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/$top.v
