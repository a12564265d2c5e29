set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/corners.tcl

proc save_stage {name} {
    write_def $::results/$name.def
    write_db $::results/$name.odb
}

# The wires are estimated before the constraints are read, so that the registers' mean arrival, to which the port
# budgets refer, counts them.
read_db $::env(TREE_DB)
source $flow_dir/parasitics.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $flow_dir/timing_report.tcl
source $::env(LAYOUT_OPTIONS)
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# GLOBAL ROUTE
# The M6 bands of the top are routing obstructions of the tile, so the router keeps out of them by itself. A route
# with overflow stops the stage here, before repair or detailed routing.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -guide_file $results/route.guide -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $results/global_route

# REPAIR ON GLOBAL ROUTES
# Hold is repaired where it misses the margin only. Without that, repair also padded endpoints that met it, and put
# 1,788 buffers on 285 endpoints. Each round routes again, which moves the slacks that the next round repairs.
repair_design
repair_timing -setup
for {set round 0} {$round < 2} {incr round} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_options]
    detailed_placement
    global_route -guide_file $results/route.guide -congestion_report_file $results/congestion.rpt
    estimate_parasitics -global_routing
}
check_placement -verbose
report_stage_timing $results/global_repair
save_stage 5_1_global_route

# Detailed routing starts only from a layout that nearly meets setup and meets hold, since repair after it moves
# routed wires.
set worst_setup [lindex [summarize_slacks [endpoint_slacks max slow]] 0]
set worst_hold [lindex [summarize_slacks [endpoint_slacks min fast]] 0]
if {$worst_setup < -15.0 || $worst_hold < 0.0} {
    error [format "global routes leave setup at %.1f ps and hold at %.1f ps: not routed in detail" $worst_setup \
        $worst_hold]
}

# FILL
# Filler and decap cells go in before detailed routing, so that the router sees their shapes.
# Every threshold flavour has its own, since a gap takes the implant of the cells beside it.
set fill_cells {}
foreach flavour {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
source $flow_dir/supply_check.tcl

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set file [open $results/route_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check finds nothing to repair unless that changes.
set antennas [check_antennas -report_file $results/antenna.rpt]
if {$antennas > 0} {
    error "$antennas nets break the antenna rules, and the kit has no diode cell to repair them with"
}

save_stage 5_2_detail_route
set cell [[ord::get_db_block] getName]
write_def $results/$cell.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $results/$cell.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$cell.spef
read_spef $results/$cell.spef
report_stage_timing $results/detail_route
set report [open $results/route.rpt w]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report
