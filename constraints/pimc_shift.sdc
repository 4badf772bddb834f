# pimc scan shift mode

set clk_period 5000
set aclk_period 5000
source constraints/clocks.sdc

# Hold scan on
# Shift mode runs with scan_en and scan_mode high, which puts every flop on its scan input, opens
# the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/boundary.sdc
source constraints/derates.sdc
source /opt/signoff/sdc.tcl

set sample_input_delay 2000
set sample_output_delay 2000
set bus_input_delay 2000
set bus_output_delay 2000
set control_input_delay 2000
set control_output_delay 2000
# Chains that end on aclk flops
# The stitch puts the aclk flops of a chain last, behind its lockup latch, so a chain ends on aclk
# wherever its strip of the die holds any bus register or aclk spare flop. Each level's layout has
# its own list, from the stitch's chain report (the floorplan check fails on a list that differs from
# the layout, and the shift read-back of the hand-off views on a chain output timed against another
# clock than the one that launches it).
set aclk_scan_chains_of_level {
    pimc        {0 1 2 3}
    pimc_lanes3 {1 2 3 5}
}
set aclk_scan_chains [dict get $aclk_scan_chains_of_level [current_design]]

source constraints/ports_samples.sdc
source constraints/ports_axi.sdc
source constraints/ports_test.sdc
