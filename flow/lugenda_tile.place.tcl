set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/libraries.tcl

proc save_stage {name} {
    write_def $::results/$name.def
    write_db $::results/$name.odb
}

read_db $::env(FLOORPLAN_DB)
source $flow_dir/constraints.tcl
source $flow_dir/parasitics.tcl
set density 0.60

# FIRST PLACEMENT
# A wire-length placement gives the flops the places by which the chains are stitched.
global_placement -density $density
save_stage 3_1_first_place

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
save_stage 3_2_scan_stitch

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density
save_stage 3_3_global_place

# REPAIR
# Every port gets its own buffer, so that the tile's views show one cell at each pin.
estimate_parasitics -placement
buffer_ports
repair_design
save_stage 3_4_repair

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
source $flow_dir/supply_check.tcl
if {![check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    error "the stitched design leaves endpoints or registers untimed"
}
save_stage 3_5_detail_place

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_design_area > $results/place_area.rpt
report_cell_usage > $results/place_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_limits.rpt
set slack_report [open $results/place_slack.rpt w]
puts $slack_report "ideal clocks"
close $slack_report
report_wns -digits 1 >> $results/place_slack.rpt
report_tns -digits 1 >> $results/place_slack.rpt

# The placed design has no clock tree yet. This session builds one that is not saved, reads the constraints again as
# after a tree, so that the port budgets count from the registers' mean clock arrival, and times the design with the
# clock propagated through that tree on wires estimated from the placement.
clock_tree_synthesis
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/place_timing.rpt
report_clock_skew -digits 1 >> $results/place_timing.rpt
set slack_report [open $results/place_slack.rpt a]
puts $slack_report "clocks propagated through a trial tree"
close $slack_report
report_wns -digits 1 >> $results/place_slack.rpt
report_tns -digits 1 >> $results/place_slack.rpt
report_worst_slack -min -digits 1 >> $results/place_slack.rpt
