# Sample ports

# Transmit and receive samples
set sample_inputs [get_ports {tx_valid tx_sample[*] rx_valid rx_sample[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $sample_input_delay $sample_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $sample_inputs

# Cancelled samples
set sample_outputs [get_ports {co_valid co_sample[*]}]
set_output_delay {*}[at_mean_arrival clk] -max $sample_output_delay $sample_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $sample_outputs
