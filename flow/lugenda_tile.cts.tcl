set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/corners.tcl

proc save_stage {name} {
    write_def $::results/$name.def
    write_db $::results/$name.odb
}

read_db $::env(PLACE_DB)
source $flow_dir/constraints.tcl
source $flow_dir/parasitics.tcl
source $flow_dir/macro_clock_tree.tcl
source $flow_dir/timing_report.tcl
source $::env(LAYOUT_OPTIONS)

# REGISTER TREE
# The bound on skew keeps the registers of the port paths within sign-off's window of the mean arrival. The context
# banks sit behind their clock gates at the same depth as the write-back registers, which the tree builder balances
# against the free branches.
set macro_pins [detach_macro_clocks]
clock_tree_synthesis {*}[tree_skew_options 30]

# MACRO TREES
# Hold at a macro input asks 50 ps at every corner, and the fast corner leaves the least of it, so the lead is set
# there. It grows to about twice that at the slow corner.
set macro_lead 50.0
build_macro_trees $macro_pins
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_pads [pad_macro_leads $macro_pins $macro_lead fast 8.0]
detailed_placement
save_stage 4_1_clock_tree

# CONSTRAINTS BEHIND THE TREE
# The port budgets now count from the registers' mean arrival.
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_groups $results/cts_clocks.rpt $macro_pins
puts "macro clock pads: $macro_pads"

# REPAIR
# Hold is repaired to the flow's margin in both corners, with the kit's delay cells, which the list of barred cells
# otherwise takes out.
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
detailed_placement
check_placement -verbose
source $flow_dir/supply_check.tcl
save_stage 4_2_repair

report_stage_timing $results/cts
