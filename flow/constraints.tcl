# CONSTRAINTS
# A name in the constraints that matches nothing stops the flow, as does an endpoint that no constraint reaches.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $sdc_messages unmatched]} {
    error "constraints name nothing: $unmatched"
}

# Scan enable stays free in the layout, so that repair also sees the shift paths. Sign-off fixes it in each mode.
unset_case_analysis [get_ports scan_en]

# Scan enable is constant in func and changes only between shift cycles of 10 ns, so its tree gets two core periods
# here, its 30% share outside included. Timed against one, it would steer repair harder than sign-off ever times it.
# A multicycle would move its hold check by a whole control period on paths into clk_ctrl.
set_max_delay [expr {2 * $clock_period}] -from [get_ports scan_en]

if {![check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    error "constraints leave endpoints or registers untimed"
}
