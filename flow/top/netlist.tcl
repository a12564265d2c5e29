set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/libraries.tcl

# NETLIST FOR THE EQUIVALENCE CHECK
# The routed top's netlist without its scan outputs, which the RTL ties low and the flow hangs on the chains, and
# without taps, fill and decap cells, which have no logic.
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
set no_logic {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend no_logic [$cell getName]
        }
    }
}
write_verilog -remove_cells $no_logic $::env(NETLIST)
puts "netlist: $removed scan outputs taken off"
