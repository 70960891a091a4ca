# ----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

# DFFHQN and SDFH share the inverted output, so a swapped flop stores the
# same value. The odb swap refuses masters with more pins, so each flop is
# made again under its own name. SE joins scan_en now and SI is left open
# until the chains are stitched by location after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $name -> size flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]

    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
}

puts "Scan swap: $swapped flops now scan flops"
