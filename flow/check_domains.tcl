# ----------------------------------------------------------------------------
# check_domains.tcl
# Supply and region of every cell in the final design
# ----------------------------------------------------------------------------

source flow/domains.tcl
source scripts/used_spares.tcl
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set pixel  [$block findRegion PD_PIX]
set faults {}
set pixel_buffers {}
set ::driver_memo {}
set ::load_memo   {}

# Supply and region
foreach inst [$block getInsts] {
    set power [$inst findITerm VDD]
    if {$power eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set supply [[$power getNet] getName]
    set inside [expr {[region_of $inst] eq $pixel}]
    if {$inside != ($supply eq "VDD_PIX")} {
        lappend faults "[$inst getName] is on $supply [expr {$inside ? {inside} : {outside}}] the pixel region"
    }
    # A buffer on the always-on rail that reads the pixel domain passes on an
    # unknown while the rail is off, where only a clamp may read it.
    if {$supply eq "VDD" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set driver_power [[$other getInst] findITerm VDD]
                if {[$other isOutputSignal] && $driver_power ne "NULL" && [$driver_power getNet] ne "NULL" &&
                    [[$driver_power getNet] getName] eq "VDD_PIX"} {
                    lappend faults "[$inst getName] is on VDD and reads [[$other getInst] getName] on VDD_PIX"
                    dict set pixel_buffers $inst 1
                }
            }
        }
    }
    if {![is_added $inst]} {
        continue
    }
    set drivers [driver_domains $inst]
    set loads   [load_domains $inst]
    set clamp [expr {"PD_PIX" in $drivers && "ALWAYS_ON" in $drivers && "ALWAYS_ON" in $loads}]
    if {"PD_PIX" in $drivers && !$clamp && $supply ne "VDD_PIX"} {
        lappend faults "[$inst getName] is driven from the pixel domain but is on $supply"
    }
    if {("PD_PIX" ni $drivers || $clamp) && "ALWAYS_ON" in $loads && $supply ne "VDD"} {
        lappend faults "[$inst getName] carries always-on logic but is on $supply"
    }
}

# Spares against the list of a fix
lassign [used_spares $block] used_spares spare_faults
lappend faults {*}$spare_faults

proc finish {faults} {
    foreach fault [lrange $faults 0 19] {
        puts "Domain check: $fault"
    }
    if {[llength $faults] > 0} {
        puts "Domain check FAILED: [llength $faults] faults"
        exit 1
    }
    puts "Domain check passed: every cell on the supply of its region and its logic"
    exit 0
}

# ----------------------------------------------------------------------------
# Clamps
# ----------------------------------------------------------------------------

# No output of an always-on cell that reads a net driven from VDD_PIX may
# follow that net while pwr_iso_en is high, by the cell's Liberty function
# with the nets that pwr_iso_en and the tie cells hold at their values
# (specification, section 6.2). No cell passes by its name or its origin.
#
# CLAMP_RULE = released keeps the rule that releases 1.0 and 1.1 were signed
# off with: a cell that synthesis built to read the pixel domain passes
# there too. CLAMP_DEFECTS then names each such cell that fails the strict
# rule as CELL:NET, and the check fails if a named defect is absent or
# another cell fails the strict rule.

proc supply_of {inst} {
    set power [$inst findITerm VDD]
    if {$power eq "NULL" || [$power getNet] eq "NULL"} {
        return ""
    }
    return [[$power getNet] getName]
}

proc always_on_inputs {net} {
    set iterms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [supply_of $inst] eq "VDD" && ![[$inst getMaster] isBlock]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Inputs and output expressions over v(PIN), or {} without a logic function
proc cell_model {master} {
    set name [$master getName]
    if {[dict exists $::models $name]} {
        return [dict get $::models $name]
    }
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        }
    }
    set outputs {}
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne "" && ![$master isBlock]} {
        foreach pin [get_lib_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set function [get_property $pin function]
            set expression [regsub -all {[A-Za-z_]\w*} [string map {* && & && + || | ||} $function] {$v(&)}]
            foreach input $inputs {
                set v($input) 0
            }
            # A name other than an input fails the trial evaluation.
            if {![regexp {^[\w\s!*&+|^()]+$} $function] || [catch {expr $expression}]} {
                set outputs {}
                break
            }
            dict set outputs [get_property $pin name] $expression
        }
    }
    set model [expr {[dict size $outputs] > 0 ? [list $inputs $outputs] : {}}]
    dict set ::models $name $model
    return $model
}

# Outputs that can change with the MOVING inputs while FIXED (pin and value)
# holds and the other inputs take any value
proc changing_outputs {model fixed moving} {
    lassign $model inputs outputs
    set others {}
    foreach pin $inputs {
        if {![dict exists $fixed $pin] && $pin ni $moving} {
            lappend others $pin
        }
    }
    set pins [concat $others $moving]
    if {[llength $pins] > 12} {
        return [dict keys $outputs]
    }
    set changing {}
    dict for {output expression} $outputs {
        set seen {}
        for {set a 0} {$a < (1 << [llength $pins])} {incr a} {
            array set v $fixed
            set bit 0
            foreach pin $pins {
                set v($pin) [expr {($a >> $bit) & 1}]
                incr bit
            }
            set value [expr {[expr $expression] ? 1 : 0}]
            set key [expr {$a & ((1 << [llength $others]) - 1)}]
            if {[dict exists $seen $key] && [dict get $seen $key] != $value} {
                lappend changing $output
                break
            }
            dict set seen $key $value
        }
    }
    return $changing
}

proc fixed_pins {inst held} {
    set fixed {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $held $net]} {
            dict set fixed [[$iterm getMTerm] getName] [dict get $held $net]
        }
    }
    return $fixed
}

# Preconditions
set ::models {}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set libraries [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_*.lib*]
foreach library [lsort $libraries] {
    read_liberty $library
}
if {[llength $libraries] == 0} {
    lappend faults "no Liberty files under $flow_home for the clamp rule"
}

set enable_port [$block findBTerm pwr_iso_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    lappend faults "no pwr_iso_en net for the clamp rule"
}

set rule [expr {[info exists ::env(CLAMP_RULE)] && $::env(CLAMP_RULE) ne "" ? $::env(CLAMP_RULE) : "strict"}]
if {$rule ni {strict released}} {
    lappend faults "clamp rule '$rule' is neither strict nor released"
}
set known {}
if {[info exists ::env(CLAMP_DEFECTS)]} {
    foreach entry [regexp -all -inline {\S+} $::env(CLAMP_DEFECTS)] {
        if {[regexp {^([^:]+):([^:]+)$} $entry -> cell net]} {
            dict set known $cell $net
        } else {
            lappend faults "known clamp defect '$entry' is not CELL:NET"
        }
    }
}
if {$rule eq "strict" && [dict size $known] > 0} {
    lappend faults "known clamp defects are taken only under the released rule"
}

# 1_synth.odb cannot be read beside CHECK_DB in one session, so the
# synthesized netlist is parsed as text. A variant such as the ECO keeps the
# cell names of the base netlist beside it.
set netlist ""
if {$rule eq "released"} {
    if {[info exists ::env(SYNTH_NETLIST)] && $::env(SYNTH_NETLIST) ne ""} {
        set netlist $::env(SYNTH_NETLIST)
    } else {
        set folder [file dirname $::env(CHECK_DB)]
        foreach path [list $folder/1_2_yosys.v [file dirname $folder]/base/1_2_yosys.v] {
            if {[file exists $path]} {
                set netlist $path
                break
            }
        }
    }
    if {$netlist eq "" || ![file readable $netlist]} {
        lappend faults "no synthesized netlist '$netlist' for the released clamp rule, set SYNTH_NETLIST"
    }
}

if {[llength $faults] > 0} {
    finish $faults
}

# Nets that pwr_iso_en and the tie cells hold
set held [dict create [$enable_port getNet] 1]
set work [lmap iterm [always_on_inputs [$enable_port getNet]] {$iterm getInst}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW} && [supply_of $inst] eq "VDD"} {
        lappend work $inst
    }
}
while {[llength $work] > 0} {
    set work [lassign $work inst]
    set model [cell_model [$inst getMaster]]
    if {$model eq {}} {
        continue
    }
    set fixed [fixed_pins $inst $held]
    set free {}
    foreach pin [lindex $model 0] {
        if {![dict exists $fixed $pin]} {
            lappend free $pin
        }
    }
    set changing [changing_outputs $model $fixed $free]
    dict for {output expression} [lindex $model 1] {
        set net [[$inst findITerm $output] getNet]
        if {$output in $changing || $net eq "NULL" || [dict exists $held $net]} {
            continue
        }
        array set v $fixed
        foreach pin $free {
            set v($pin) 0
        }
        dict set held $net [expr {[expr $expression] ? 1 : 0}]
        lappend work {*}[lmap iterm [always_on_inputs $net] {$iterm getInst}]
    }
}

# Always-on readers of the pixel domain
set pixel_drivers {}
foreach inst [$block getInsts] {
    if {[supply_of $inst] ne "VDD_PIX"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $pixel_drivers [$iterm getNet]]} {
            dict set pixel_drivers [$iterm getNet] $inst
        }
    }
}
set reads {}
dict for {net driver} $pixel_drivers {
    foreach iterm [always_on_inputs $net] {
        dict set reads [$iterm getInst] [[$iterm getMTerm] getName] [list $net $driver]
    }
}

# Strict rule
proc outputs_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [lmap other [$net getITerms] {
                expr {$other ne $iterm ? "[[$other getInst] getName]/[[$other getMTerm] getName]" : [continue]}
            }]
            lappend found "[$net getName] to [join $loads {, }]"
        }
    }
    return [join $found "; "]
}

set strict_faults {}
dict for {inst pins} $reads {
    set model [cell_model [$inst getMaster]]
    if {$model ne {} && [llength [changing_outputs $model [fixed_pins $inst $held] [dict keys $pins]]] == 0} {
        continue
    }
    lassign [lindex [dict values $pins] 0] net driver
    dict set strict_faults $inst [list $net "[$inst getName] ([[$inst getMaster] getName]) is an always-on cell\
        that reads [$net getName] from [$driver getName] on VDD_PIX and drives [outputs_of $inst],\
        which follows the pixel net while pwr_iso_en is high"]
}

if {$rule eq "strict"} {
    set clamp_faults {}
    dict for {inst entry} $strict_faults {
        if {![dict exists $pixel_buffers $inst]} {
            dict set clamp_faults $inst [lindex $entry 1]
        }
    }
    puts "Clamps: [dict size $reads] always-on cells read the pixel domain, of which [dict size $clamp_faults]\
          follow it while pwr_iso_en is high (strict rule)"
    finish [concat $faults [dict values $clamp_faults]]
}

# ----------------------------------------------------------------------------
# Released rule
# ----------------------------------------------------------------------------

# Synthesized netlist
set synth_cells {}
set name ""
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master instance]} {
        if {$master ni {module input output wire inout}} {
            set name [string map {\\ ""} $instance]
            dict set synth_cells $name [list $master]
        }
    } elseif {$name ne "" && [regexp {^\s*\.(\w+)\((.*?)\)\s*,?\s*$} $line -> pin connection]} {
        set nets {}
        foreach bit [split [string trim $connection "{} "] ,] {
            set bit [string map {\\ ""} [string trim $bit]]
            if {$bit ne ""} {
                lappend nets $bit
            }
        }
        dict lappend synth_cells $name $pin $nets
    } elseif {[regexp {^\s*\);} $line]} {
        set name ""
    }
}
close $file

set db [ord::get_db]
set synth_pixel_nets {}
dict for {name cell} $synth_cells {
    set master [$db findMaster [lindex $cell 0]]
    if {![string match {u_pixel.*} $name] || $master eq "NULL"} {
        continue
    }
    foreach {pin nets} [lrange $cell 1 end] {
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
            set mterm [$master findMTerm "$pin\[0\]"]
        }
        if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
            foreach net $nets {
                dict set synth_pixel_nets $net 1
            }
        }
    }
}

# Synthesis builds one clamp as an always-on inverter ahead of an OR3, so a
# cell that follows the pixel domain is kept when the synthesized netlist has
# a cell of its name and function that read the pixel domain there. Its loads
# are then checked as readers of the pixel domain. Checking stops at a cell
# that fails, to keep its loads out of the report.
set clamp_faults {}
set kept {}
set work [dict keys $reads]
while {[llength $work] > 0} {
    set work [lassign $work inst]
    set pins  [dict get $reads $inst]
    set model [cell_model [$inst getMaster]]
    dict unset clamp_faults $inst
    dict unset kept $inst
    if {$model ne {} && [llength [changing_outputs $model [fixed_pins $inst $held] [dict keys $pins]]] == 0} {
        continue
    }

    set name [string map {\\ ""} [$inst getName]]
    set synthesized 0
    if {$model ne {} && [dict exists $synth_cells $name] && ![string match {u_pixel.*} $name]} {
        set pin_nets [lassign [dict get $synth_cells $name] master_name]
        set master [$db findMaster $master_name]
        if {$master ne "NULL" && [lindex [cell_model $master] 1] eq [lindex $model 1]} {
            foreach {pin nets} $pin_nets {
                set mterm [$master findMTerm $pin]
                if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                foreach net $nets {
                    if {[dict exists $synth_pixel_nets $net]} {
                        set synthesized 1
                    }
                }
            }
        }
    }
    if {!$synthesized} {
        lassign [lindex [dict values $pins] 0] net driver
        set source [expr {[supply_of $driver] eq "VDD_PIX" ? " on VDD_PIX" : ", which carries the pixel domain,"}]
        if {![dict exists $pixel_buffers $inst]} {
            dict set clamp_faults $inst "[$inst getName] ([[$inst getMaster] getName]) is an always-on cell that\
                                         reads [$net getName] from [$driver getName]$source but is no clamp of the RTL"
        }
        continue
    }

    dict set kept $inst 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load_iterm [always_on_inputs $net] {
            set load [$load_iterm getInst]
            set pin  [[$load_iterm getMTerm] getName]
            if {![dict exists $reads $load $pin]} {
                dict set reads $load $pin [list $net $inst]
                lappend work $load
            }
        }
    }
}

# Known defects, by instance and net
set unnamed $strict_faults
dict for {cell net} $known {
    set found ""
    dict for {inst entry} $unnamed {
        if {[string map {\\ ""} [$inst getName]] eq [string map {\\ ""} $cell] &&
            [string map {\\ ""} [[lindex $entry 0] getName]] eq [string map {\\ ""} $net]} {
            set found $inst
        }
    }
    if {$found eq ""} {
        lappend faults "known clamp defect $cell reading $net is absent from the layout"
        continue
    }
    puts "Domain check: known defect [lindex [dict get $unnamed $found] 1]"
    dict unset unnamed $found
}
dict for {inst entry} $unnamed {
    if {![dict exists $pixel_buffers $inst]} {
        dict set clamp_faults $inst [lindex $entry 1]
    }
}
puts "Clamps: [dict size $reads] always-on cells read the pixel domain, [dict size $kept] kept as synthesized\
      ($netlist), known defects [expr {[dict size $known] > 0 ? [dict keys $known] : "none"}] (released rule)"

finish [concat $faults [dict values $clamp_faults]]
