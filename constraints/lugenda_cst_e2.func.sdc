source [file join [file dirname [info script]] lugenda_cst.func.sdc]

# HOLD UNCERTAINTY AND TRANSITION LIMIT OF THE DERIVATIVE
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_ctrl}]
set_max_transition 100 [current_design]
