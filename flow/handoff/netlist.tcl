# ----------------------------------------------------------------------------
# netlist.tcl
# Routed netlists, DEF and the supply of every cell
# ----------------------------------------------------------------------------

# Runs in the flow's environment with HANDOFF_DB, HANDOFF_DIR and
# HANDOFF_WORK set. The plain netlist leaves out the physical-only cells, as
# the flow's final one does. The supply netlist keeps them, because decaps
# and taps are devices for LVS.

source $::env(SCRIPTS_DIR)/util.tcl
source flow/handoff/libraries.tcl
source flow/domains.tcl
required_env {HANDOFF_DB HANDOFF_DIR HANDOFF_WORK}

set top $::env(DESIGN_NAME)
read_corner TT
read_db $::env(HANDOFF_DB)

set netlists $::env(HANDOFF_DIR)/netlist
file mkdir $netlists

write_verilog -remove_cells [find_physical_only_masters] $netlists/$top.v
write_verilog -include_pwr_gnd $netlists/$top.pg.v

file mkdir $::env(HANDOFF_DIR)/def
write_def $::env(HANDOFF_DIR)/def/$top.def

# ----------------------------------------------------------------------------
# Supply of each cell by its region
# ----------------------------------------------------------------------------

# The region, not the stored connection, gives the expected supply, so the
# check of the written netlist also catches a cell connected wrongly in the
# database.

set block [ord::get_db_block]
set pixel [$block findRegion PD_PIX]
if {$pixel eq "NULL"} {
    error "netlist: the database has no PD_PIX region"
}
set file [open $::env(HANDOFF_WORK)/supplies.txt w]
foreach inst [$block getInsts] {
    if {[$inst findITerm VDD] eq "NULL"} {
        continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        set region [$group getRegion]
    } else {
        set region [region_of $inst]
    }
    puts $file "[$inst getName] [expr {$region eq $pixel ? {VDD_PIX} : {VDD}}]"
}
close $file

# ----------------------------------------------------------------------------
# Stored supply nets of each cell
# ----------------------------------------------------------------------------

# The power intent of the hand-off lists its domains from these connections,
# which are the ones that the supply netlist holds. A pin left unconnected
# is written as NONE, and the power intent refuses it.

proc supply_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NONE
    }
    return [[$iterm getNet] getName]
}

set file [open $::env(HANDOFF_WORK)/supply_nets.txt w]
foreach inst [$block getInsts] {
    if {[$inst findITerm VDD] eq "NULL" && [$inst findITerm VSS] eq "NULL"} {
        continue
    }
    puts $file "[$inst getName] [supply_net $inst VDD] [supply_net $inst VSS]"
}
close $file

# ----------------------------------------------------------------------------
# Supplies of the cells that each input drives
# ----------------------------------------------------------------------------

# The power intent gives an input the supply of its loads as its receiving
# supply. An input without loads is written alone on its line.

set file [open $::env(HANDOFF_WORK)/input_loads.txt w]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set supplies {}
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend supplies [supply_net [$iterm getInst] VDD]
            }
        }
    }
    puts $file [join [concat [list [$bterm getName]] [lsort -unique $supplies]]]
}
close $file
