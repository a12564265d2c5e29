# CLOCKS
create_clock -name clk_core -period $clock_period [get_ports clk]

set ctrl_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_ctrl_gate*]
# The control clock is created on the output of every control-clock gate, found by its instance name. In func the gate
# passes one core pulse in two, so clk_ctrl rises with clk_core and is high for half a core period. In shift it passes
# every pulse.
create_generated_clock -name clk_ctrl -source [get_ports clk] -master_clock clk_core -edges $ctrl_clock_edges \
    [get_pins -of_objects $ctrl_gates -filter "direction == output"]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 53 [get_clocks clk_ctrl]
set_clock_uncertainty -setup 53 -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_clock_uncertainty -setup 53 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks {clk_core clk_ctrl}]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_transition 150 [current_design]
set_max_transition -clock_path 75 [get_clocks {clk_core clk_ctrl}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ctrl_clock [at_mean_arrival clk_ctrl]
