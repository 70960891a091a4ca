# ----------------------------------------------------------------------------
# repair_options.tcl
# Layout-specific options for every timing repair
# ----------------------------------------------------------------------------

# A layout's settings may add options to the flow's repair calls
# (REPAIR_TIMING_OPTIONS, from the tool make include). Without them the
# flow's own repair stands as it is.
if {[info exists ::env(REPAIR_TIMING_OPTIONS)] && [string trim $::env(REPAIR_TIMING_OPTIONS)] ne ""
    && [info commands repair_timing_flow] eq ""} {
    rename repair_timing_helper repair_timing_flow
    proc repair_timing_helper {args} {
        repair_timing_flow {*}$args {*}$::env(REPAIR_TIMING_OPTIONS)
    }
    puts "Repair options: $::env(REPAIR_TIMING_OPTIONS)"
}

# A layout may keep every cell's threshold voltage through repair
# (REPAIR_KEEP_VT = 1), so that repair meets timing by size, buffers and
# logic alone.
if {[info exists ::env(REPAIR_KEEP_VT)] && $::env(REPAIR_KEEP_VT) eq "1"} {
    set_opt_config -keep_sizing_vt 1
    puts "Repair settings: threshold voltages kept"
}
