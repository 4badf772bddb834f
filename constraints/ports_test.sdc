# Core reset and test ports

# Core reset, scan controls and chain inputs
set core_controls [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $control_input_delay $core_controls
set_input_delay {*}[at_mean_arrival clk] -min 0 $core_controls

# Chain outputs
set_output_delay {*}[at_mean_arrival clk] -max $control_output_delay [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_out[*]}]
