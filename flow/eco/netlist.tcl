# ----------------------------------------------------------------------------
# netlist.tcl
# Patched cones brought into the released database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)

set block [ord::get_db_block]
set db    [ord::get_db]

# Escaped names in the database, as the netlist reader stores them
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc released_net {reference} {
    set block [ord::get_db_block]
    regexp {^released:(.*)/([^/]+)$} $reference -> name pin
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "ECO: released driver $name is not in the database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: released driver $name/$pin drives no net"
    }
    return $net
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

set released_cells [llength [$block getInsts]]
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Cells without loads before the change stay, so the sweep removes only
# what the change left dead.
proc dead_cells {} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} {
            continue
        }
        set outputs 0
        set loaded  0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                incr loaded
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loaded
                    break
                }
            }
        }
        if {$outputs > 0 && $loaded == 0} {
            lappend dead $inst
        }
    }
    return $dead
}
set dead_before [lmap inst [dead_cells] {$inst getName}]
puts "ECO: [llength $dead_before] unloaded cells in the released database"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set always_on [lindex [[$block findRegion ALWAYS_ON] getGroups] 0]
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]
set touched   {}
set added     {}
set changed   {}

set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        register {
            set inst [odb::dbInst_create $block $scan_flop [db_name [lindex $fields 1]]]
            $always_on addInst $inst
            lappend added $inst
        }
        cell {
            set inst [odb::dbInst_create $block [$db findMaster [lindex $fields 2]] [lindex $fields 1]]
            $always_on addInst $inst
            lappend added $inst
        }
        changed {
            lappend changed [lindex $fields 1]
        }
        net {
            dict set touched [lindex $fields 1] 1
            odb::dbNet_create $block [lindex $fields 1]
        }
        connect - drive {
            lassign $fields kind name pin reference
            set inst [$block findInst [db_name $name]]
            set iterm [$inst findITerm $pin]
            switch -glob $reference {
                new:* {
                    set net [$block findNet [string range $reference 4 end]]
                }
                released:* {
                    set net [released_net $reference]
                }
                port:axi_clk {
                    # New flops take their leaf when placed
                    continue
                }
                port:* {
                    set net [[$block findBTerm [string range $reference 5 end]] getNet]
                }
                default {
                    error "ECO: no rule for $reference at $name/$pin"
                }
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched [$net getName] 1
        }
    }
}
close $edits
puts "ECO: [llength $added] cells added, [llength $changed] registers take new cones"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

set removed {}
while 1 {
    set sweep {}
    foreach inst [dead_cells] {
        if {[$inst getName] ni $dead_before} {
            lappend sweep $inst
        }
    }
    if {[llength $sweep] == 0} {
        break
    }
    foreach inst $sweep {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "ECO: [llength $removed] dead cells swept, $emptied nets emptied"

set report [open $::env(ECO_DIR)/netlist.txt w]
puts $report "added [llength $added]"
puts $report "removed [llength $removed]"
foreach name [lsort $removed] {
    puts $report "removed $name [lindex [dict get $placed $name] 2]"
}
close $report

set touched_file [open $::env(ECO_DIR)/touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

write_db $::env(ECO_DB)
