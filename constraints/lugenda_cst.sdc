# CORE CLOCK INTERFACE
set core_inputs [get_ports {epoch_strobe ctrl_clk_en}]
set_input_delay {*}$core_clock -max 445 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

set core_outputs [get_ports {sample_data[*] sample_valid}]
set_output_delay {*}$core_clock -max 355 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# AXI4-LITE SLAVE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_bready
                           s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay {*}$ctrl_clock -max 800 $axi_inputs
set_input_delay {*}$ctrl_clock -min 0 $axi_inputs

set axi_handshakes [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
set axi_outputs [concat $axi_handshakes [get_ports {s_axi_bresp[*] s_axi_rresp[*] s_axi_rdata[*]}]]
set_output_delay {*}$ctrl_clock -max 710 $axi_outputs
set_output_delay {*}$ctrl_clock -min 0 $axi_outputs

# SCAN
set scan_budget [expr {$scan_share * $clock_period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# rst_n is asynchronous and feeds only the first stage of its synchronizer, so its wire is bounded to one core period.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves whatever arrives, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# s_axi_aresetn is asynchronous and feeds the first stage of its synchronizer, so its wire is bounded to one control
# period.
set_max_delay 1776 -ignore_clock_latency -from [get_ports s_axi_aresetn]
# The raw s_axi_aresetn also forces the AXI4-Lite handshake outputs low at once. This port-to-port path gets its own
# bound of one control period, which the timer counts together with the outputs' 710 ps budget.
set_max_delay 1776 -from [get_ports s_axi_aresetn] -to $axi_handshakes
# Neither s_axi_aresetn path has a hold requirement, because the reset is asynchronous to every clock.
set_false_path -hold -from [get_ports s_axi_aresetn]
