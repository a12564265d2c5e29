set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# ONE MODE AND ONE CORNER
# The routed top is timed as sign-off times it: one corner's libraries and the tile's view of that corner, the
# extracted parasitics, the mode's own constraints and clocks propagated through the tree. With both corners in one
# session, the control clock's latency at the fast corner took some of the slow corner's.
set corner_code [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -corner $corner \
            [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_code}_nldm_*.lib*] 0]
    }
}
read_liberty -corner $corner $::env(TILE_LIB)

# The parasitics come before the constraints, so that the registers' mean arrival counts the wires.
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/timing_report.tcl

set prefix $::env(REPORT)
set slacks_max [endpoint_slacks max $corner]
set slacks_min [endpoint_slacks min $corner]
set report [open $prefix.slack.rpt w]
foreach clock {clk_core clk_ctrl} {
    lassign [summarize_slacks [endpoint_slacks max $corner $clock]] worst total
    puts $report [format "setup %-9s WNS %7.1f ps  TNS %9.1f ps" $clock $worst $total]
}
lassign [summarize_slacks $slacks_min] worst total
puts $report [format "hold            WNS %7.1f ps  TNS %9.1f ps" $worst $total]
foreach margin {16 10} {
    set under 0
    foreach entry $slacks_min {
        if {[lindex $entry 1] < $margin} {
            incr under
        }
    }
    puts $report [format "hold endpoints under %2d ps: %d" $margin $under]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt

# The limits are read with scan enable free, because the timer passes over nets that carry a constant and sign-off
# does not.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $prefix.limits.rpt

# ECO READINESS
# The ECO cuts the signal transition limit to 100 ps, and may add or resize 4% of the instances. The band count
# lowers the design's limit, so it comes last.
set instances [count_logic_instances]
set report [open $prefix.eco.rpt w]
puts $report [format "instances without taps and fill: %d, 4%% of them: %d" $instances [expr {int(0.04 * $instances)}]]
puts $report [format "signal nets over 100 ps and up to 150 ps: %d" [count_slew_band 100 150 $corner]]
close $report
