# ----------------------------------------------------------------------------
# repair.tcl
# Setup and hold of the changed logic, repaired locally
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source flow/legalize.tcl
source flow/constraints.tcl

set block [ord::get_db_block]

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "ECO: %-6s %-4s setup %8.1f ps  hold %8.1f ps" $label $corner \
                  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

set spef $::env(ECO_DIR)/repair.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_slack routed

# Only the changed nets and the cells on them may be repaired: every
# other net and cell is held as released.
set changed {}
foreach name [split [string trim [read [open $::env(ECO_DIR)/rerouted_nets.txt]]] \n] {
    dict set changed $name 1
}
set held_nets 0
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
set held_cells 0
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]] || [string match {u_registers.frame*} [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    incr held_cells
}
puts "ECO: $held_nets nets and $held_cells cells held"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew, capacitance and timing are repaired on the changed logic only. It moves no cell,
# rebuilds no cone and places nothing again, so the released placement
# stands.
repair_design

if {[worst_slack -max] < 0 || [worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
    repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -skip_cell_moves -skip_placing_again -skip_remap -skip_buffer_removal -skip_pin_swap
}

set touched {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
        incr resized
    } else {
        continue
    }
    if {![string match eco_* $name] && ![string match {u_registers.frame*} $name] && [dict exists $before $name]} {
        error "ECO: repair changed the released cell $name"
    }
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
puts "ECO: repair added $added cells and resized $resized"

foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Added and resized cells are legalized around the locked released ones
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] eq [lindex [dict get $before [$inst getName]] 0]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne [lrange [dict get $before [$inst getName]] 1 2]} {
        error "ECO: legalization moved [$inst getName]"
    }
}

set cleared 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO: wires of $cleared repaired nets cleared"

set file [open $::env(ECO_DIR)/rerouted_nets.txt a]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

write_db $::env(ECO_DB)
