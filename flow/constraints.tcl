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

if {![check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    error "constraints leave endpoints or registers untimed"
}
