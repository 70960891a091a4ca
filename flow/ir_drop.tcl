# ----------------------------------------------------------------------------
# ir_drop.tcl
# Static drop of each supply fed from its bumps
# ----------------------------------------------------------------------------

# Runs in the flow's environment with IR_DB and IR_DIR set. Power is that
# of the typical corner, as sign-off counts it, at the core period with the
# activity of the peak workload, and every line-buffer macro draws the
# 1.5 mW that its view lacks at 1.125 GHz. A speed grade sets the macro's
# power at its own clock in MACRO_POWER_MW.

set supply_volts 0.70
if {[info exists ::env(MACRO_POWER_MW)] && $::env(MACRO_POWER_MW) ne ""} {
    set macro_watts [expr {1e-3 * $::env(MACRO_POWER_MW)}]
} else {
    set macro_watts 1.5e-3
}

# Random pixels toggle every data bit with a probability of one half, and
# the taps carry that activity through the datapath.
set input_activity  0.5
set global_activity 0.3

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

# The RVT buffer is the constraints' port driver.
define_corners typical
set driver_lib $::env(DRIVER_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
foreach path [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIB) $driver_lib] {
    read_liberty -corner typical $path
}
read_db $::env(IR_DB)

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

set spef [file rootname $::env(IR_DB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

set_power_activity -input -activity $input_activity
set_power_activity -global -activity $global_activity

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts -corner typical
        incr macros
    }
}

file mkdir $::env(IR_DIR)
report_power -corner typical > $::env(IR_DIR)/power.txt

# ----------------------------------------------------------------------------
# Feed points and analysis
# ----------------------------------------------------------------------------

source flow/bumps.tcl
write_power_sources $::env(IR_DIR)/power_sources.toml

set summary [open $::env(IR_DIR)/summary.txt w]
puts $summary [format "%-8s %6s %10s %10s %8s" Net Feeds "Worst (V)" "Drop (mV)" "Drop (%)"]
foreach {name volts} [list VDD $supply_volts VDD_PIX $supply_volts VSS 0.0] {
    write_net_sources $name $volts $::env(IR_DIR)/$name.sources
    set_pdnsim_net_voltage -net $name -voltage $volts -corner typical
    analyze_power_grid -net $name -corner typical -vsrc $::env(IR_DIR)/$name.sources \
        -voltage_file $::env(IR_DIR)/$name.voltage.csv -error_file $::env(IR_DIR)/$name.errors

    # The worst pin is the lowest for a supply and the highest for ground.
    set file [open $::env(IR_DIR)/$name.voltage.csv r]
    gets $file
    set drop 0.0
    set worst $volts
    while {[gets $file line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {abs($voltage - $volts) > $drop} {
            set drop  [expr {abs($voltage - $volts)}]
            set worst $voltage
        }
    }
    close $file
    puts $summary [format "%-8s %6d %10.4f %10.2f %8.2f" $name [llength [dict get $feeds $name]] \
                       $worst [expr {1000.0 * $drop}] [expr {100.0 * $drop / $supply_volts}]]
}
puts $summary [format "Power at the typical corner, %d macros at %.2f mW each: see power.txt" $macros [expr {1000 * $macro_watts}]]
close $summary
