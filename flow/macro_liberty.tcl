# ----------------------------------------------------------------------------
# macro_liberty.tcl
# Liberty copy of the line-buffer macro without power
# ----------------------------------------------------------------------------

# The kit's view carries a placeholder clock energy. Sign-off counts the
# macro's power by its own figure, so every power group, power template and
# the leakage attribute are dropped here and the timing is copied as it is.

lassign $argv source_path target_path

set source [open $source_path r]
set lines [split [read $source] "\n"]
close $source

set kept    {}
set depth   0
set dropped 0
foreach line $lines {
    if {$depth == 0} {
        if {[regexp {^\s*(internal_power|leakage_power|power_lut_template)\s*\(} $line]} {
            set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            incr dropped
            continue
        }
        if {[regexp {^\s*cell_leakage_power\s*:} $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    } else {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    }
}

if {$depth != 0 || $dropped == 0} {
    puts stderr "macro_liberty: unbalanced or unchanged view $source_path"
    exit 1
}

file mkdir [file dirname $target_path]
set target [open $target_path w]
puts -nonewline $target [join $kept "\n"]
close $target
puts "macro_liberty: $dropped power entries dropped, $target_path written"
