# ----------------------------------------------------------------------------
# split_clamp.tcl
# Routed database with the valid clamp split by repair
# ----------------------------------------------------------------------------

# The AND3 clamp ahead of u_output.pix_out_valid gives way to an always-on
# AND2 of the reset and the pixel valid flag (split_clamp) and an AND2 of
# that and the clamp enable, as repair built it in run r11 of the 1.25 GHz
# grade. Where synthesis kept the clamp as an AND2 of the pixel flag and the
# enable, followed by an AND2 with the reset, the two gates are rebuilt in
# the same split order.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

proc supply_of {inst} {
    set power [$inst findITerm VDD]
    if {$power eq "NULL" || [$power getNet] eq "NULL"} {
        return ""
    }
    return [[$power getNet] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Whether pwr_iso_en reaches a net through always-on gates
proc from_isolation_enable {net depth} {
    if {"pwr_iso_en" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        return 1
    }
    set driver [driver_of $net]
    if {$depth > 16 || $driver eq "NULL" || [[$driver getMaster] isBlock] ||
        [[$driver getMaster] isSequential] || [supply_of $driver] ne "VDD"} {
        return 0
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND} &&
            [from_isolation_enable $input [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

proc place_on_vdd {inst x y orient group} {
    global block
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $group addInst $inst
    foreach pin {VDD VSS} {
        [$inst findITerm $pin] connect [$block findNet $pin]
        [$inst findITerm $pin] setSpecial
    }
}

proc reads_pixel_domain {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [driver_of [$iterm getNet]]
            if {$driver ne "NULL" && [supply_of $driver] eq "VDD_PIX"} {
                return 1
            }
        }
    }
    return 0
}

# Kept clamp: the reset gate's clamp input is an always-on AND2 of the pixel
# flag and the enable. The reset gate then reads the enable, and its other
# input comes from split_clamp, an AND2 of the reset and the pixel flag.
proc split_kept_clamp {gate} {
    global block db
    set clamp_pin NULL
    set reset_pin NULL
    foreach pin {A B} {
        set iterm  [$gate findITerm $pin]
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL" && [string match AND2* [[$driver getMaster] getName]] &&
            [supply_of $driver] eq "VDD" && [reads_pixel_domain $driver]} {
            set clamp_pin $iterm
        } else {
            set reset_pin $iterm
        }
    }
    if {$clamp_pin eq "NULL" || $reset_pin eq "NULL"} {
        error "split_clamp: [$gate getName] reads no kept clamp beside its reset"
    }
    set clamp      [driver_of [$clamp_pin getNet]]
    set pixel_net  {}
    set enable_net {}
    foreach pin {A B} {
        set net    [[$clamp findITerm $pin] getNet]
        set driver [driver_of $net]
        if {$driver ne "NULL" && [supply_of $driver] eq "VDD_PIX"} {
            lappend pixel_net $net
        } elseif {[from_isolation_enable $net 0]} {
            lappend enable_net $net
        }
    }
    if {[llength $pixel_net] != 1 || [llength $enable_net] != 1} {
        error "split_clamp: [$clamp getName] reads [llength $pixel_net] pixel and [llength $enable_net]\
               enable nets, not one each"
    }
    set reset_net [$reset_pin getNet]

    set strip     [$block findRegion ALWAYS_ON]
    set strip_box [lindex [$strip getBoundaries] 0]
    set group     [lindex [$strip getGroups] 0]
    set and2      [$clamp getMaster]
    lassign [$gate getLocation] x y
    set split_net [odb::dbNet_create $block split_clamp_net]
    set split     [odb::dbInst_create $block $and2 split_clamp]
    [$split findITerm A] connect $reset_net
    [$split findITerm B] connect $pixel_net
    [$split findITerm Y] connect $split_net
    $clamp_pin connect $enable_net
    $reset_pin connect $split_net

    set width   [$and2 getWidth]
    set split_x [expr {$x + [[$gate getMaster] getWidth]}]
    if {$split_x + $width > [$strip_box xMax]} {
        set split_x [expr {max($x - $width, [$strip_box xMin])}]
    }
    place_on_vdd $split $split_x $y [$gate getOrient] $group

    write_db $::env(FAULT_DB)
    puts "Split the kept clamp [$clamp getName] of [$gate getName] into split_clamp, an always-on AND2 of\
          [$reset_net getName] and [$pixel_net getName] on VDD_PIX, read by [$gate getName] beside the clamp\
          enable [$enable_net getName], in $::env(FAULT_DB)"
    exit
}

# Clamp behind the register, through buffers and inverter pairs
set register NULL
foreach inst [$block getInsts] {
    if {[string match {u_output.pix_out_valid*} [string map {\\ ""} [$inst getName]]]} {
        set register $inst
        break
    }
}
if {$register eq "NULL"} {
    error "split_clamp: no register u_output.pix_out_valid"
}
set clamp [driver_of [[$register findITerm D] getNet]]
while {$clamp ne "NULL" && [regexp {^(BUF|HB|INV|CKINV)} [[$clamp getMaster] getName]]} {
    set clamp [driver_of [[$clamp findITerm A] getNet]]
}
if {$clamp ne "NULL" && [string match AND2* [[$clamp getMaster] getName]] && [supply_of $clamp] eq "VDD"} {
    split_kept_clamp $clamp
}
if {$clamp eq "NULL" || ![string match AND3* [[$clamp getMaster] getName]] || [supply_of $clamp] ne "VDD"} {
    error "split_clamp: the enable of u_output.pix_out_valid is no always-on AND3"
}

# Pixel, enable and reset inputs
set pixel_net  {}
set enable_net {}
set reset_net  {}
foreach pin {A B C} {
    set net [[$clamp findITerm $pin] getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [supply_of $driver] eq "VDD_PIX"} {
        lappend pixel_net $net
    } elseif {[from_isolation_enable $net 0]} {
        lappend enable_net $net
    } else {
        lappend reset_net $net
    }
}
# Where synthesis fed the reset through the isolation logic too, the clamp
# reads two enable nets, and the split takes the pixel reset register's
# output as its other input.
if {[llength $reset_net] == 0 && [llength $enable_net] == 2} {
    foreach inst [$block getInsts] {
        if {[string match {u_output.power_reset_n*} [string map {\\ ""} [$inst getName]]]} {
            set reset_net [[$inst findITerm QN] getNet]
            break
        }
    }
}
if {[llength $pixel_net] != 1 || [llength $enable_net] ni {1 2} || [llength $reset_net] != 1} {
    error "split_clamp: [$clamp getName] reads [llength $pixel_net] pixel, [llength $enable_net] enable\
           and [llength $reset_net] other nets, not one each"
}

# Split
set name      [$clamp getName]
set master    [[$clamp getMaster] getName]
set and2      [$db findMaster [regsub {^AND3x[0-9]+} $master AND2x2]]
set output    [[$clamp findITerm Y] getNet]
set orient    [$clamp getOrient]
lassign [$clamp getLocation] x y
set strip     [$block findRegion ALWAYS_ON]
set strip_box [lindex [$strip getBoundaries] 0]
set group     [lindex [$strip getGroups] 0]
if {$and2 eq "NULL"} {
    error "split_clamp: no AND2x2 beside $master"
}
odb::dbInst_destroy $clamp

set split_net [odb::dbNet_create $block split_clamp_net]
set split     [odb::dbInst_create $block $and2 split_clamp]
[$split findITerm A] connect $reset_net
[$split findITerm B] connect $pixel_net
[$split findITerm Y] connect $split_net

if {[llength $enable_net] == 1} {
    set gate [odb::dbInst_create $block $and2 $name]
} else {
    set gate [odb::dbInst_create $block [$db findMaster $master] $name]
    [$gate findITerm C] connect [lindex $enable_net 1]
}
[$gate findITerm A] connect $split_net
[$gate findITerm B] connect [lindex $enable_net 0]
[$gate findITerm Y] connect $output
place_on_vdd $gate $x $y $orient $group

set width   [$and2 getWidth]
set split_x [expr {$x + $width}]
if {$split_x + $width > [$strip_box xMax]} {
    set split_x [expr {max($x - $width, [$strip_box xMin])}]
}
place_on_vdd $split $split_x $y $orient $group

write_db $::env(FAULT_DB)
puts "Split $name ($master) into split_clamp, an always-on AND2 of [$reset_net getName] and\
      [$pixel_net getName] from [[driver_of $pixel_net] getName] on VDD_PIX, and an AND2 of it and the clamp\
      enable [[lindex $enable_net 0] getName], in $::env(FAULT_DB)"
