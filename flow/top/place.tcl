set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set top_dir $flow_dir/top
set results $::env(RESULTS_DIR)
set tile_cell $::env(TILE_CELL)
source $flow_dir/libraries.tcl
read_liberty $::env(TILE_LIB)

proc save_stage {name} {
    write_def $::results/$name.def
    write_db $::results/$name.odb
}

read_db $::env(FLOORPLAN_DB)

# Placement is timed in the functional mode, with scan enable held low as sign-off holds it. Free, it would time
# the shift paths at the core period, and the enable's own path into every tile, which only runs at the shift clock,
# would lead setup repair.
read_sdc $::env(SDC_FILE)
source $flow_dir/parasitics.tcl
source $top_dir/layers.tcl

# The spine is 12 um high and its horizontal tracks also carry the buses along the die. At a density of 0.6 the
# output stage's gain multiply gathered in 80 um of the spine of column 2, and global routing overflowed there on M2,
# M4 and M6 by 133 tracks. At 0.3 it spreads over about twice the length.
set density 0.30

# TILE CLOCK PINS
# Ideal timing clocks a tile's pin ahead of the top's registers by its view's clock tree delay, the latest of its
# registers (max_clock_tree_path) where the tile launches and the earliest (min_clock_tree_path) where it captures.
# The tree hangs the pin by the latest in both, so the tiles' early latency is lowered by the difference and the paths
# into the tiles are placed as they will be timed.
set tile_lib [open $::env(TILE_LIB)]
set tile_lib_text [read $tile_lib]
close $tile_lib
set time_scale 1000.0
if {[regexp {time_unit\s*:\s*"1ps"} $tile_lib_text]} {
    set time_scale 1.0
}
set insertion {}
foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type\\s*:\\s*$type\\s*;\[^\}\]*?values\\s*\\(\\s*\"(\[^\"\]+)\"" $tile_lib_text -> values]} {
        error "the tile's view gives no $type"
    }
    dict set insertion $type [expr {$time_scale * [lindex [split [string map {" " ""} $values] ,] 0]}]
}
set spread [expr {[dict get $insertion max_clock_tree_path] - [dict get $insertion min_clock_tree_path]}]
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_cell" *] -filter "name == clk"]
set_clock_latency -min [expr {-$spread}] $tile_clock_pins
puts [format "tile clock pins: early latency %.1f ps" -$spread]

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

# Scan enable is held by the mode, so buffer_ports passes it over, and it gets its port buffer here. Timing-driven
# placement has already buffered its loads, and repair may size that tree although it carries a constant.
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_port
repair_design -case_ports

# Repair aims 80 ps beyond the ideal clocks. The tree that follows has to clock the tiles about 400 ps ahead of the
# top's registers, and the derates on that longer tree and the spread of the tiles' own registers took 60 to 120 ps
# from the paths across the tile pins.
repair_timing -setup -setup_margin 80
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
report_cell_usage > $results/place_usage.rpt
check_setup -verbose > $results/place_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_limits.rpt
set slack_report [open $results/place_slack.rpt w]
puts $slack_report "ideal clocks, functional mode"
close $slack_report
report_worst_slack -max -digits 1 >> $results/place_slack.rpt
report_tns -digits 1 >> $results/place_slack.rpt
