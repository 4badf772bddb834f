# Bus ports

# AXI4-Lite requests and responses
set bus_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}[at_mean_arrival aclk] -max $bus_input_delay $bus_inputs
set_input_delay {*}[at_mean_arrival aclk] -min 0 $bus_inputs

# Responses and interrupt
set bus_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_output_delay {*}[at_mean_arrival aclk] -max $bus_output_delay $bus_outputs
set_output_delay {*}[at_mean_arrival aclk] -min 0 $bus_outputs

# Bus reset
set_input_delay {*}[at_mean_arrival aclk] -max $control_input_delay [get_ports aresetn]
set_input_delay {*}[at_mean_arrival aclk] -min 0 [get_ports aresetn]
