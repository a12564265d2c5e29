set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/corners.tcl

# HOLD ECO
# Hold is repaired on the routed tile to the flow's margin at the fast corner (DR-6), which repair on global routes
# aimed at but detailed routing and extraction moved by a few ps. The repair works on the router's extracted
# parasitics, routes the new delay cells and extracts again. Sign-off's own extraction reads hold a few ps worse than
# the router's (release 1.0's tile: 0.5 ps at the median, 2.1 ps at the 99th percentile and 3.7 ps at worst over
# 1,096 endpoints under 20 ps at FF), so the repair aims past the margin by the flow's correlation. Scan enable stays
# free, so that the shift paths are repaired with the functional ones. Filler cells come out first, to leave room for
# the delay cells, and go back after.
read_db $::env(ROUTED_DB)
source $flow_dir/parasitics.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $flow_dir/timing_report.tcl
source $::env(LAYOUT_OPTIONS)
set_propagated_clock [all_clocks]
report_stage_timing $results/before
set cells_before [llength [[ord::get_db_block] getInsts]]

set fill_cells {}
foreach flavour {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
remove_fillers
set logic_before [llength [[ord::get_db_block] getInsts]]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_target [expr {$::env(HOLD_MARGIN) + $::env(HOLD_CORRELATION)}]
repair_routed_hold $hold_target $platform_dir/rcx_patterns.rules
set added [expr {[llength [[ord::get_db_block] getInsts]] - $logic_before}]
filler_placement $fill_cells
global_connect
check_placement -verbose
source $flow_dir/supply_check.tcl

lassign [routed_faults $results/eco_drc.rpt] markers opens
set antennas [check_antennas -report_file $results/antenna.rpt]
if {$markers > 0 || $opens > 0 || $antennas > 0} {
    error "the ECO leaves $markers router markers, $opens opens and $antennas antenna faults"
}

write_db $results/5_3_hold_eco.odb
set cell [[ord::get_db_block] getName]
write_def $results/$cell.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $results/$cell.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$cell.spef
read_spef $results/$cell.spef
report_stage_timing $results/after
set report [open $results/eco.rpt w]
puts $report "hold target $hold_target ps"
puts $report "cells added $added"
puts $report "router violations $markers"
puts $report "opens $opens"
puts $report "antenna violations $antennas"
close $report
