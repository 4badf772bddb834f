# Core reset and test ports

# Core reset, scan controls and chain inputs
set core_controls [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $control_input_delay $core_controls
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_controls

# Chain outputs
# Each output is timed against the clock of the flop that ends its chain. The mode names the chains
# that end on aclk in aclk_scan_chains, and the others end on clk.
set clk_scan_outputs {}
set aclk_scan_outputs {}
foreach chain {0 1 2 3 4 5 6 7} {
    if {$chain in $aclk_scan_chains} {
        lappend aclk_scan_outputs "scan_out\[$chain\]"
    } else {
        lappend clk_scan_outputs "scan_out\[$chain\]"
    }
}
set_output_delay {*}[at_mean_arrival clk] -max $control_output_delay [get_ports $clk_scan_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports $clk_scan_outputs]
if {[llength $aclk_scan_outputs]} {
    set_output_delay {*}[at_mean_arrival aclk] -max $control_output_delay [get_ports $aclk_scan_outputs]
    set_output_delay {*}[at_mean_arrival aclk] -min 0 [get_ports $aclk_scan_outputs]
}
