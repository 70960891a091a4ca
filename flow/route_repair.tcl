# ----------------------------------------------------------------------------
# route_repair.tcl
# Hold repair on the extracted wires of the routed design
# ----------------------------------------------------------------------------

# Hold is repaired last on global routes, whose estimate left a few short
# paths between the gated trees about 10 ps under their limit once the
# wires were drawn. The routed design is extracted, repaired for hold at
# both corners, legalized by domain and routed again where it changed.

source flow/legalize.tcl
source flow/repair_options.tcl

# The port budgets count from the register clocked nearest the mean, which
# the constraints pick when they are read. A layout may read them again on
# the extracted wires (REFERENCE_ON_WIRES), as sign-off does, so that the
# repair sees sign-off's reference registers.
proc reference_on_wires {} {
    if {[info exists ::env(REFERENCE_ON_WIRES)] && $::env(REFERENCE_ON_WIRES)} {
        source flow/constraints.tcl
    }
}

set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
reference_on_wires
report_worst_slack -min

# A layout may repeat the round (ROUTE_HOLD_ROUNDS), because the wires that
# each round draws take a few picoseconds from the ends it has just padded.
set rounds 1
if {[info exists ::env(ROUTE_HOLD_ROUNDS)]} {
    set rounds $::env(ROUTE_HOLD_ROUNDS)
}

# The flow clears the hold margin before this stage, so the repair here aims
# at zero unless a layout gives its own margin.
set hold_margin {}
if {[info exists ::env(ROUTE_HOLD_MARGIN)]} {
    set hold_margin [list -hold_margin $::env(ROUTE_HOLD_MARGIN)]
}

# Sign-off reads the hold of the macro inputs at FF about 9 ps below the
# flow, because the macro's view is typical only, and may count an input's
# budget from another reference register than the flow. A layout may give
# the macro clock pins (MACRO_HOLD_MARGIN_PS) and the clock pins of the
# registers that capture from the data and control inputs
# (PORT_HOLD_MARGIN_PS) that much more hold uncertainty while it repairs,
# on top of the constraints' 8 ps. Input registers are those within two
# logic cells of a port, buffers not counted. pwr_iso_en is left out, because its paths to the output
# registers limit setup and sign-off read their hold above the margin.
set extra_hold {}
if {[info exists ::env(MACRO_HOLD_MARGIN_PS)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set extra_hold [$inst findITerm clk] $::env(MACRO_HOLD_MARGIN_PS)
        }
    }
}
if {[info exists ::env(PORT_HOLD_MARGIN_PS)]} {
    set pending {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL"
            && [$bterm getName] ni {clk axi_clk rst_n axi_rst_n scan_en pwr_iso_en}} {
            lappend pending [list [$bterm getNet] 0]
        }
    }
    set seen {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || $depth > 2} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && $iterm ne $clock && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                dict set extra_hold $clock $::env(PORT_HOLD_MARGIN_PS)
                continue
            }
            set step [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? 0 : 1}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [list [$output getNet] [expr {$depth + $step}]]
                }
            }
        }
    }
}
set extra_pins {}
dict for {iterm extra} $extra_hold {
    lappend extra_pins [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"] $extra
}
if {[llength $extra_pins] > 0} {
    puts "Hold margins: [dict size $extra_hold] clock pins of macros and input registers"
}

for {set round 1} {$round <= $rounds} {incr round} {
    global_route -start_incremental
    set keep [expr {[info exists ::env(KEEP_CLAMPS)] && $::env(KEEP_CLAMPS)}]
    if {$keep} {
        source flow/clamps.tcl
        keep_clamps
    }
    foreach {pin extra} $extra_pins {
        set_clock_uncertainty -hold [expr {8 + $extra}] $pin
    }
    repair_timing_helper -hold {*}$hold_margin
    foreach {pin extra} $extra_pins {
        unset_clock_uncertainty -hold $pin
    }
    if {$keep} {
        release_clamps
    }
    detailed_placement
    global_route -end_incremental

    detailed_route {*}$::all_args

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    reference_on_wires
    report_worst_slack -max
    report_worst_slack -min
}
