# ----------------------------------------------------------------------------
# used_spares.tcl
# Spare cells that a metal-only fix has wired
# ----------------------------------------------------------------------------

# USED_SPARES lists the spare instances that a fix wired into the design,
# separated by blanks. It is empty for every release. A used spare is checked
# as an ordinary cell of its domain, and every other spare must stay tied
# and unloaded.

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# The first design pin or port on a signal net of the spare, or "" while
# only spares and their ties share its nets
proc spare_connection {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bterm [$net getBTerms] {
            return "port [$bterm getName]"
        }
        foreach other [$net getITerms] {
            if {![is_spare [$other getInst]]} {
                return "[[$other getInst] getName]/[[$other getMTerm] getName]"
            }
        }
    }
    return ""
}

# Used spares as a dict of instances, and the faults of the list
proc used_spares {block} {
    set names  [expr {[info exists ::env(USED_SPARES)] ? [regexp -all -inline {\S+} $::env(USED_SPARES)] : {}}]
    set used   {}
    set faults {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_spare $inst]} {
            lappend faults "$name is listed as a used spare but is no spare cell of the design"
        } elseif {[spare_connection $inst] eq ""} {
            lappend faults "$name is listed as a used spare but is still tied and unloaded"
        } else {
            dict set used $inst 1
        }
    }
    foreach inst [$block getInsts] {
        if {![is_spare $inst] || [dict exists $used $inst] || [$inst getName] in $names} {
            continue
        }
        set connection [spare_connection $inst]
        if {$connection ne ""} {
            lappend faults "[$inst getName] is wired to $connection but is not listed in USED_SPARES"
        }
    }
    return [list $used $faults]
}
