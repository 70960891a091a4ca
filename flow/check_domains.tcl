# ----------------------------------------------------------------------------
# check_domains.tcl
# Supply and region of every cell in the final design
# ----------------------------------------------------------------------------

# Runs with CHECK_DB set. Every cell inside the pixel region must be on
# VDD_PIX and every other cell on VDD. Every cell driven from the pixel
# domain must be on VDD_PIX, and every cell on VDD_PIX that an always-on
# driver feeds may drive only pixel logic or clamps in the strip. No
# always-on buffer may read a cell on VDD_PIX.

source flow/domains.tcl
read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set pixel  [$block findRegion PD_PIX]
set faults {}
set ::driver_memo {}
set ::load_memo   {}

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

foreach fault [lrange $faults 0 19] {
    puts "Domain check: $fault"
}
if {[llength $faults] > 0} {
    puts "Domain check FAILED: [llength $faults] faults"
    exit 1
}
puts "Domain check passed: every cell on the supply of its region and its logic"
