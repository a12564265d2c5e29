set flow_dir [file dirname [info script]]
source $flow_dir/corners.tcl

# ONE MODE
# The routed tile with its extracted parasitics, timed in one mode as sign-off times it: the mode's own constraints,
# scan enable held by their case analysis, and clocks propagated through the tree.
# The parasitics come first, so that the registers' mean arrival, to which the port budgets refer, counts the wires.
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/timing_report.tcl
report_stage_timing $::env(REPORT)

# ECO READINESS
# The ECO cuts the signal transition limit to 100 ps, and may add or resize 4% of the instances.
set instances [count_logic_instances]
set report [open $::env(REPORT).eco.rpt w]
puts $report [format "signal nets over 100 ps and up to 150 ps at the slow corner: %d" [count_slew_band 100 150 slow]]
puts $report [format "instances without taps and fill: %d, 4%% of them: %d" $instances [expr {int(0.04 * $instances)}]]
close $report
