set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/libraries.tcl

proc save_stage {name} {
    write_def $::results/$name.def
    write_db $::results/$name.odb
}

# Buffers that placement and repair put behind a register of the pin strip join its group, and detailed placement
# would then pull them into the strip from anywhere in the tile (190 um, seen). They leave the group.
proc release_strip_buffers {} {
    set group [[ord::get_db_block] findGroup pin_strip]
    foreach inst [$group getInsts] {
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            $group removeInst $inst
        }
    }
}

read_db $::env(FLOORPLAN_DB)
source $flow_dir/constraints.tcl
source $flow_dir/parasitics.tcl

# The cells fill 29% of the room that the macros leave. At a target density of 0.6 the logic gathered in the middle
# of the tile and left the pin edges of the code macros far from it, so the target is kept lower.
set density 0.45

# FIRST PLACEMENT
# A wire-length placement gives the flops the places by which the chains are stitched.
global_placement -density $density
save_stage 3_1_first_place

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
save_stage 3_2_scan_stitch

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density
release_strip_buffers
save_stage 3_3_global_place

# REPAIR
# Every port gets its own buffer, so that the tile's views show one cell at each pin. Setup is repaired here too,
# because the tile's views are written from this placement.
estimate_parasitics -placement
buffer_ports
source $flow_dir/scan_enable_tree.tcl
repair_design
repair_timing -setup
release_strip_buffers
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
proc report_slack_by_clock {file} {
    set report [open $file a]
    foreach clock {clk_core clk_ctrl} {
        set worst ""
        set total 0.0
        foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 1e9] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        puts $report [format "%-10s setup WNS %7.1f ps  TNS %9.1f ps" $clock $worst $total]
    }
    close $report
}

estimate_parasitics -placement
report_design_area > $results/place_area.rpt
report_cell_usage > $results/place_cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_limits.rpt
set slack_report [open $results/place_slack.rpt w]
puts $slack_report "ideal clocks"
close $slack_report
report_slack_by_clock $results/place_slack.rpt

# The placed design has no clock tree yet. This session builds one that is not saved, pads the macros' clocks to the
# lead that the clock tree step will give them, reads the constraints again as after a tree, so that the port budgets
# count from the registers' mean clock arrival, and times the design with the clock propagated through that tree on
# wires estimated from the placement.
clock_tree_synthesis
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $flow_dir/macro_clocks.tcl
set macro_leads [pad_macro_clocks 50]
# Kept for the timing views only. The clock tree step starts again from the placement.
save_stage 3_6_trial_tree
source $flow_dir/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $results/place_timing.rpt
report_clock_skew -digits 1 >> $results/place_timing.rpt
report_clock_latency -digits 1 >> $results/place_timing.rpt
set slack_report [open $results/place_slack.rpt a]
puts $slack_report "clocks propagated through a trial tree"
close $slack_report
report_slack_by_clock $results/place_slack.rpt
report_worst_slack -min -digits 1 >> $results/place_slack.rpt
set slack_report [open $results/place_slack.rpt a]
puts $slack_report "macro clock leads over the registers' mean arrival (ps), with the buffers added"
foreach entry $macro_leads {
    lassign $entry pin lead buffers
    puts $slack_report [format "  %-48s %6.1f  %d" $pin $lead $buffers]
}
close $slack_report
