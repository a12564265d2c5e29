set clock_period 888
set ctrl_clock_edges {1 2 5}

# The scan ports carry no data in functional operation, so they take only a small outside budget there.
set scan_share 0.05

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lugenda_common.sdc]
source [file join [file dirname [info script]] lugenda_cst.sdc]
