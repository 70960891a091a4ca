# ----------------------------------------------------------------------------
# clamps.tcl
# Isolation clamps kept out of timing repair
# ----------------------------------------------------------------------------

# Repair may rebuild a clamp together with the always-on gates behind it and
# put an always-on gate ahead of the isolation enable, whose input then
# floats while the pixel rail is off. Every always-on cell that reads a net
# driven from the pixel domain is therefore marked dont_touch for repair.

set ::pixel [[ord::get_db_block] findRegion PD_PIX]

proc in_pixel_domain {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [expr {[$group getRegion] eq $::pixel}]
    }
    return [expr {[region_of $inst] eq $::pixel}]
}

proc keep_clamps {} {
    set ::kept_clamps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [in_pixel_domain $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set driver NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver ne "NULL" && [in_pixel_domain $driver]} {
                $inst setDoNotTouch 1
                lappend ::kept_clamps $inst
                break
            }
        }
    }
    puts "Clamps: [llength $::kept_clamps] always-on cells that read the pixel domain kept from repair"
}

# Later steps connect supplies and edit cells, which dont_touch forbids.
proc release_clamps {} {
    foreach inst $::kept_clamps {
        $inst setDoNotTouch 0
    }
}
