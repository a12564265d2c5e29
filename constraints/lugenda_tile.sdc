# MACROS
# The SRAM macros have typical views only, so their delays get twice the standard cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# CORE CLOCK INTERFACE
set core_inputs [get_ports {rst_core_n ctrl_clk_en epoch_swap}]
set_input_delay {*}$core_clock -max 300 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

set core_outputs [get_ports {tsum_valid tsum_i[*] tsum_q[*]}]
set_output_delay {*}$core_clock -max 450 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# CONTROL CLOCK INTERFACE
set ctrl_inputs [get_ports {rst_ctrl_n cbus_valid cbus_write cbus_addr[*] cbus_wdata[*]}]
set_input_delay {*}$ctrl_clock -max 300 $ctrl_inputs
set_input_delay {*}$ctrl_clock -min 0 $ctrl_inputs

set ctrl_outputs [get_ports {cbus_resp_valid cbus_resp_error}]
set_output_delay {*}$ctrl_clock -max 300 $ctrl_outputs
set_output_delay {*}$ctrl_clock -min 0 $ctrl_outputs

# SCAN
set scan_budget [expr {0.3 * $clock_period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
