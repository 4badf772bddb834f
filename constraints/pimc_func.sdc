# pimc functional mode

set clk_period 888.889
set aclk_period 1777.778
source constraints/clocks.sdc

# Hold scan off
# Functional mode runs with scan_en and scan_mode low, which keeps the flops on their data inputs
# and the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/boundary.sdc
source constraints/derates.sdc
source /opt/signoff/sdc.tcl

set sample_input_delay 355
set sample_output_delay 445
set bus_input_delay 890
set bus_output_delay 890
set control_input_delay 445
set control_output_delay 445
# Chain outputs on clk
# The chain outputs carry no data that the chip samples in functional mode. They keep the clk
# budget of the layout's closure here, so that the layout stays as it was signed off.
set aclk_scan_chains {}

source constraints/ports_samples.sdc
source constraints/ports_axi.sdc
source constraints/ports_test.sdc
