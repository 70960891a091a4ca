# ----------------------------------------------------------------------------
# corner.tcl
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

# Runs in the flow's environment with HANDOFF_DB, HANDOFF_CORNER and
# HANDOFF_DIR set. Only one corner is loaded, because with several the fast
# model takes the slow clock-to-output.

source flow/handoff/libraries.tcl
required_env {HANDOFF_DB HANDOFF_CORNER HANDOFF_DIR RCX_RULES}

set corner $::env(HANDOFF_CORNER)
set name   [string tolower $corner]
set top    $::env(DESIGN_NAME)

read_corner $corner
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The platform has one set of rules, as in the flow's final step.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set spef $::env(HANDOFF_DIR)/spef/${top}_$name.spef
file mkdir [file dirname $spef]
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

read_sdc constraints/model.sdc

set model $::env(HANDOFF_DIR)/lib/${top}_$name.lib
file mkdir [file dirname $model]
write_timing_model -library_name ${top}_$name -cell_name $top $model

set views [lmap path [corner_libraries $corner] {file tail $path}]
set notes [join [list \
    "Model of $top at $corner in the func mode, from the routed design and its own extraction." \
    "Cell views: [join [lrange $views 0 end-2] {, }]." \
    "The line-buffer macro fakeram7_2048x39 has a typical view only, which every corner uses." \
    "No port driver, load, clock uncertainty or on-chip derate is in the arcs; the top sets its own." \
    "scan_en is held at 0."] " "]

set file [open $model r]
set text [read $file]
close $file
if {![regsub {comment : "[^"]*";} $text "comment : \"[string map {\" '} $notes]\";" text]} {
    error "corner: no comment line in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file

puts "Corner $corner: [file tail $spef], [file tail $model]"
