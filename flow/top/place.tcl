set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set top_dir $flow_dir/top
set results $::env(RESULTS_DIR)
source $flow_dir/libraries.tcl
read_liberty $::env(TILE_LIB)

proc save_stage {name} {
    write_def $::results/$name.def
    write_db $::results/$name.odb
}

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $flow_dir/parasitics.tcl
source $top_dir/layers.tcl
set density 0.60

# FIRST PLACEMENT
# A wire-length placement gives the flops the places by which the top's chains are stitched.
global_placement -density $density
save_stage 3_1_first_place

# SCAN CHAINS
source $top_dir/scan_stitch.tcl
save_stage 3_2_scan_stitch

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density
save_stage 3_3_global_place

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
save_stage 3_4_repair

# DETAILED PLACEMENT
detailed_placement
check_placement
source $flow_dir/supply_check.tcl
save_stage 3_5_detail_place

# WHERE THE CELLS ARE
# Every standard cell must sit in the spine, a channel or a port strip, never over a tile. Taps are counted apart.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set outlines {}
set lower_edges {}
set upper_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        lappend upper_edges [$box yMin]
    } else {
        lappend lower_edges [$box yMax]
    }
}
set spine_bottom [tcl::mathfunc::max {*}$lower_edges]
set spine_top [tcl::mathfunc::min {*}$upper_edges]
set areas {}
set counts {}
foreach place {spine channels tiles} {
    foreach kind {logic taps} {
        dict set areas $place,$kind 0.0
        dict set counts $place,$kind 0
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set place channels
    if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
        set place spine
    }
    foreach outline $outlines {
        lassign $outline x_min y_min x_max y_max
        if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
            set place tiles
        }
    }
    set kind [expr {[$master getType] eq "CORE_WELLTAP" ? "taps" : "logic"}]
    dict incr counts $place,$kind
    dict set areas $place,$kind [expr {[dict get $areas $place,$kind] +
        double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spine_area [expr {double([$die dx]) * ($spine_top - $spine_bottom) / $dbu / $dbu}]
set report [open $results/place_cells.rpt w]
puts $report "place       logic cells       um2    taps       um2"
foreach place {spine channels tiles} {
    puts $report [format "%-9s %13d %9.1f %7d %9.1f" $place [dict get $counts $place,logic] \
        [dict get $areas $place,logic] [dict get $counts $place,taps] [dict get $areas $place,taps]]
}
set spine_cells [expr {[dict get $areas spine,logic] + [dict get $areas spine,taps]}]
puts $report [format "spine utilization %.1f%% of %.1f um2 (logic %.1f%%)" [expr {100 * $spine_cells / $spine_area}] \
    $spine_area [expr {100 * [dict get $areas spine,logic] / $spine_area}]]
close $report
if {[dict get $counts tiles,logic] + [dict get $counts tiles,taps] > 0} {
    error "cells placed over the tiles"
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_design_area > $results/place_area.rpt
check_setup -verbose > $results/place_checks.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/place_timing.rpt
report_checks -path_delay min -group_path_count 2 -digits 1 >> $results/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/place_timing.rpt
report_wns -digits 1 > $results/place_slack.rpt
report_tns -digits 1 >> $results/place_slack.rpt
report_worst_slack -max -digits 1 >> $results/place_slack.rpt
report_worst_slack -min -digits 1 >> $results/place_slack.rpt
