# ----------------------------------------------------------------------------
# scan_ports.sdc
# Scan ports by chain group
# ----------------------------------------------------------------------------

# The last chain takes the always-on clk flops and the three before it the
# register bank on axi_clk. The pixel chains come first: 17 in the releases,
# 20 in the five-tap derivative, so the groups follow the width of scan_in.
set scan_chain_count  [llength [get_ports {scan_in[*]}]]
set pixel_chain_count [expr {$scan_chain_count - 4}]

set pixel_scan_in     {}
set pixel_scan_out    {}
set register_scan_in  {}
set register_scan_out {}
for {set chain 0} {$chain < $scan_chain_count - 1} {incr chain} {
    if {$chain < $pixel_chain_count} {
        lappend pixel_scan_in  "scan_in\[$chain\]"
        lappend pixel_scan_out "scan_out\[$chain\]"
    } else {
        lappend register_scan_in  "scan_in\[$chain\]"
        lappend register_scan_out "scan_out\[$chain\]"
    }
}
set core_scan_in  "scan_in\[[expr {$scan_chain_count - 1}]\]"
set core_scan_out "scan_out\[[expr {$scan_chain_count - 1}]\]"
