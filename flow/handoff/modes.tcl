# ----------------------------------------------------------------------------
# modes.tcl
# Constraints, names and notes of the timing models
# ----------------------------------------------------------------------------

# The arcs of a model do not depend on the clock periods, so every mode keeps
# the clocks of constraints/model.sdc and differs only in the ports held
# constant. The func model keeps the name that releases 1.1 to 1.3 delivered.

proc read_model_constraints {mode} {
    read_sdc constraints/model.sdc
    switch -- $mode {
        func {}
        iso {
            set_case_analysis 1 [get_ports pwr_iso_en]
        }
        shift {
            unset_case_analysis [get_ports scan_en]
            set_case_analysis 0 [get_ports pwr_iso_en]
        }
        default {
            error "modes: unknown mode '$mode', expected func, iso or shift"
        }
    }
}

proc model_name {design mode corner} {
    set corner [string tolower $corner]
    if {$mode eq "func"} {
        return ${design}_$corner
    }
    return ${design}_${mode}_$corner
}

proc model_conditions {mode} {
    return [dict get {
        func  "scan_en is held at 0."
        iso   "scan_en is held at 0 and pwr_iso_en at 1, so the clamped outputs have no arcs."
        shift "scan_en is free and pwr_iso_en is held at 0."
    } $mode]
}

# Writes the model of the design as timed in the session, with the notes
# that an integrator needs in its comment line.
proc write_model {design mode corner folder} {
    set name  [model_name $design $mode $corner]
    set model $folder/$name.lib
    file mkdir $folder
    write_timing_model -library_name $name -cell_name $design $model

    set views [lmap path [corner_libraries $corner] {file tail $path}]
    set notes [join [list \
        "Model of $design at $corner in the $mode mode, from the routed design and its own extraction." \
        "Cell views: [join [lrange $views 0 end-2] {, }]." \
        "The line-buffer macro fakeram7_2048x39 has a typical view only, which every corner uses." \
        "No port driver, load, clock uncertainty or on-chip derate is in the arcs; the top sets its own." \
        [model_conditions $mode]] " "]

    set file [open $model r]
    set text [read $file]
    close $file
    if {![regsub {comment : "[^"]*";} $text "comment : \"[string map {\" '} $notes]\";" text]} {
        error "modes: no comment line in $model"
    }
    set file [open $model w]
    puts -nonewline $file $text
    close $file
    return $model
}
