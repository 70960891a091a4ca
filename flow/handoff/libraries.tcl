# ----------------------------------------------------------------------------
# libraries.tcl
# Cell and macro views of one corner
# ----------------------------------------------------------------------------

# The platform's lists hold the flavours of the flow. The RVT buffer is the
# port driver of the mode constraints.

proc corner_libraries {corner} {
    set lists   {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
    set drivers {SS SS TT TT FF FF}
    if {![dict exists $lists $corner]} {
        error "corner_libraries: unknown corner '$corner', expected one of [dict keys $lists]"
    }
    set driver $::env(DRIVER_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_[dict get $drivers $corner]_nldm_220122.lib.gz
    return [concat $::env([dict get $lists $corner]) $::env(MACRO_LIB) $driver]
}

proc read_corner {corner} {
    foreach path [corner_libraries $corner] {
        read_liberty $path
    }
}

proc required_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "handoff: $name is not set"
        }
    }
}
