set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set top_dir $flow_dir/top
set results $::env(RESULTS_DIR)
set prefix $::env(REPORT_PREFIX)
source $flow_dir/libraries.tcl
read_liberty $::env(TILE_LIB)

# The constraints are read as after the tree, so that the port budgets count from the registers' mean clock arrival.
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/parasitics.tcl
source $top_dir/layers.tcl
estimate_parasitics -placement

# SLACK BY CLOCK
# Worst and total negative slack of every path group, at the slow corner, setup and hold
proc group_slack {group side} {
    with_output_to_variable text {
        report_checks -path_delay $side -path_group $group -format end -group_path_count 1000000 -digits 3
    }
    set worst {}
    set total 0.0
    set count 0
    foreach line [split $text \n] {
        if {![regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $line -> slack]} continue
        set worst [expr {$worst eq {} ? $slack : min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count
        }
    }
    list $worst $total $count
}

set report [open $results/${prefix}_slack.rpt w]
puts $report [format "%-10s %-6s %10s %12s %10s" group check "worst ps" "total ps" failing]
foreach group {clk_core clk_ctrl} {
    foreach side {max min} {
        lassign [group_slack $group $side] worst total count
        puts $report [format "%-10s %-6s %10s %12.1f %10d" $group [expr {$side eq "max" ? "setup" : "hold"}] \
            [expr {$worst eq {} ? "none" : [format %.1f $worst]}] $total $count]
    }
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded -digits 1 \
    > $results/${prefix}_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $results/${prefix}_paths.rpt
report_checks -path_delay max -format end -group_path_count 60 -digits 1 >> $results/${prefix}_paths.rpt
report_clock_skew -include_internal_latency -digits 1 >> $results/${prefix}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${prefix}_limits.rpt
