set clock_period 10000
set ctrl_clock_edges {1 2 3}
set scan_share 0.3

# Every register shifts, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] lugenda_common.sdc]
source [file join [file dirname [info script]] lugenda_cst.sdc]
