set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl

# NETLIST FOR THE EQUIVALENCE CHECK
# The last netlist of the flow, with its scan chains stitched. The RTL ties the scan outputs low and the flow hangs
# them on the chains, so they leave both sides of the check. Taps and end caps have no logic.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    odb::dbBTerm_destroy $bterm
    incr removed
}
if {$removed == 0} {
    error "no scan output to take off"
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST)
puts "netlist: $removed scan outputs taken off"
