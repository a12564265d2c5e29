set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set top_dir $flow_dir/top
set results $::env(RESULTS_DIR)
set hold_target [expr {$::env(HOLD_MARGIN) + $::env(HOLD_CORRELATION)}]
source $flow_dir/corners.tcl
read_liberty -corner slow $::env(TILE_SLOW_LIB)
read_liberty -corner fast $::env(TILE_FAST_LIB)

# HOLD ECO
# Hold is repaired on the routed top at the fast corner, in each mode with its own constraints, on the router's
# extracted parasitics. Each round routes the new delay cells and extracts again. The repair aims past the flow's margin
# by its correlation to sign-off's own extraction, which read release 1.0's 45 hold endpoints under 20 ps 1.0 ps worse
# at the median, 4.8 ps at the 90th percentile and 6.1 ps at worst. Filler cells come out first, to leave room for the
# delay cells, and go back after.
read_db $::env(ROUTED_DB)
source $flow_dir/parasitics.tcl
source $top_dir/layers.tcl
source $flow_dir/timing_report.tcl
source $::env(LAYOUT_OPTIONS)
read_spef $::env(SPEF)
set ::clock_tree_built 1

proc read_mode {mode} {
    read_sdc $::env(SDC_DIR)/$::env(SDC_NAME).$mode.sdc
    set_propagated_clock [all_clocks]
}

set fill_cells {}
foreach flavour {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
remove_fillers
set logic_before [llength [[ord::get_db_block] getInsts]]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
foreach mode {func shift} {
    read_mode $mode
    report_stage_timing $results/before_$mode
    repair_routed_hold $hold_target $platform_dir/rcx_patterns.rules
}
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
write_def $results/lugenda_cst.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $results/lugenda_cst.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/lugenda_cst.spef
set report [open $results/eco.rpt w]
puts $report "cells added $added"
puts $report "router violations $markers"
puts $report "opens $opens"
puts $report "antenna violations $antennas"
close $report
