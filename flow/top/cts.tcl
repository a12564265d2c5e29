set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set top_dir $flow_dir/top
set results $::env(RESULTS_DIR)
set tile_cell $::env(TILE_CELL)
set hold_margin $::env(HOLD_MARGIN)
source $flow_dir/corners.tcl
read_liberty -corner slow $::env(TILE_SLOW_LIB)
read_liberty -corner fast $::env(TILE_FAST_LIB)

proc save_stage {name} {
    write_def $::results/$name.def
    write_db $::results/$name.odb
}

# Each mode's constraints replace the last ones read. The port budgets count from the registers' mean arrival once
# the tree is built, so the wires are estimated first.
proc read_mode {mode} {
    estimate_parasitics -placement
    read_sdc $::env(SDC_DIR)/$::env(SDC_NAME).$mode.sdc
    set_propagated_clock [all_clocks]
}

read_db $::env(PLACE_DB)
read_sdc $::env(SDC_DIR)/$::env(SDC_NAME).func.sdc
source $flow_dir/parasitics.tcl
source $top_dir/layers.tcl
source $flow_dir/timing_report.tcl
source $top_dir/clock_report.tcl
source $::env(LAYOUT_OPTIONS)

# CLOCK TREE
# The builder hangs each tile's clock pin ahead of the top's registers by the insertion of the tile's view, so the
# tiles' registers tick with the top's. The bound on skew holds the port registers within sign-off's window of the
# mean arrival. Buffers stand at most 80 um apart along the trunks, which otherwise ran 120 um between buffers and
# reached the limit of 75 ps on the global routes even on M6.
clock_tree_synthesis {*}[tree_skew_options 30] -distance_between_buffers 80
set ::clock_tree_built 1
read_mode func
save_stage 4_1_clock_tree

set insertions [dict create slow [tile_insertion $::env(TILE_SLOW_LIB)] fast [tile_insertion $::env(TILE_FAST_LIB)]]
report_clock_tree $results/cts_clocks.rpt $insertions
report_tile_paths $results/cts_tile_paths_tree.rpt
report_stage_timing $results/cts_tree

# SETUP
# Scan enable is held by the mode, and repair passes over the nets that carry a constant, so its tree is repaired with
# the enable free. Sign-off judges their transitions all the same.
unset_case_analysis [get_ports scan_en]
repair_design
read_mode func
repair_timing -setup

# HOLD IN BOTH MODES
# Hold is repaired to the product's margin at both corners, first with the functional constraints and then with the
# shift mode's, in which every gate is open and both clocks tick together. The kit's delay cells serve hold repair
# alone. Left free, later sizing put one on the scan enable's tree, where it drove nine pins at 334 ps.
proc repair_hold {} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::hold_margin {*}[hold_repair_options]
    set_dont_use $delay_cells
}
repair_hold
report_stage_timing $results/cts_func_hold
read_mode shift
repair_hold
report_stage_timing $results/cts_shift_hold

# DETAILED PLACEMENT
read_mode func
detailed_placement
check_placement -verbose
source $flow_dir/supply_check.tcl
save_stage 4_2_repair

read_mode func
report_clock_tree $results/cts_clocks_repair.rpt $insertions
report_tile_paths $results/cts_tile_paths.rpt
report_stage_timing $results/cts
