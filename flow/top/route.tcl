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

# Each mode's constraints replace the last ones read, after the wires are estimated, because the port budgets count
# from the registers' mean arrival.
proc read_mode {mode} {
    estimate_parasitics -global_routing
    read_sdc $::env(SDC_DIR)/$::env(SDC_NAME).$mode.sdc
    set_propagated_clock [all_clocks]
}

# Routes globally. The router stops on a gcell edge that is short of tracks, and what only exceeds the adjusted
# capacity is counted from its congestion report.
proc route_globally {} {
    file delete $::results/congestion.rpt
    global_route -guide_file $::results/route.guide -congestion_report_file $::results/congestion.rpt -verbose
    set excess 0
    if {[file exists $::results/congestion.rpt]} {
        set file [open $::results/congestion.rpt]
        foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $file]] {
            incr excess $tracks
        }
        close $file
    }
    set file [open $::results/overflow.rpt a]
    puts $file "global route: $excess tracks over the adjusted capacity"
    close $file
}

read_db $::env(TREE_DB)
source $flow_dir/parasitics.tcl
source $top_dir/layers.tcl
source $flow_dir/timing_report.tcl
source $::env(LAYOUT_OPTIONS)

# The kit's delay cells serve hold repair alone, as in the clock tree stage.
proc repair_hold {} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::hold_margin {*}[hold_repair_options]
    set_dont_use $delay_cells
}

# PIN EDGES
# The tiles' pins are reached on M5 from the spine. M7 is closed over a strip along each tile's pin edge, because routes
# that came down from M7 onto the pins put M6 inside the tiles, against their obstruction and each other.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m7 [[ord::get_db_tech] findLayer M7]
set strip_inside [expr {round(1.0 * $dbu)}]
set strip_outside [expr {round(0.5 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_cell} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set low [expr {[$box yMin] - $strip_outside}]
        set high [expr {[$box yMin] + $strip_inside}]
    } else {
        set low [expr {[$box yMax] - $strip_inside}]
        set high [expr {[$box yMax] + $strip_outside}]
    }
    odb::dbObstruction_create $block $m7 [$box xMin] $low [$box xMax] $high
}

# GLOBAL ROUTE
# Signals run on M2 to M7. Over the tiles the abstract leaves M7 and the reserved M6 bands open, and the M7 straps of
# the grid are the router's obstructions. The via stacks from the M7 straps down to the rails close about a third of
# the spine's horizontal tracks beside each strap, so a fifth of every layer is held back for detailed routing, in
# place of the tile's quarter. A gcell edge short of tracks stops the stage before any repair.
file delete $results/overflow.rpt
set_global_routing_layer_adjustment M2-M7 0.2
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$::env(SDC_NAME).func.sdc
set_propagated_clock [all_clocks]
route_globally
read_mode func
report_stage_timing $results/global_route

# REPAIR ON GLOBAL ROUTES
# The scan enable's tree is repaired with the enable free, as in the clock tree stage. Setup comes first, then hold to
# the product's margin in each mode, at ends that miss it only. Each round routes again, which moves the slacks that the
# next round repairs.
unset_case_analysis [get_ports scan_en]
repair_design
read_mode func
repair_timing -setup
for {set round 0} {$round < 2} {incr round} {
    foreach mode {func shift} {
        read_mode $mode
        repair_hold
    }
    read_mode func
    detailed_placement
    route_globally
}
read_mode func
check_placement -verbose
report_stage_timing $results/global_repair
save_stage 5_1_global_route

# Detailed routing starts only from a layout that nearly meets setup and meets hold, since repair after it would move
# routed wires.
set worst_setup [lindex [summarize_slacks [endpoint_slacks max slow]] 0]
set worst_hold [lindex [summarize_slacks [endpoint_slacks min fast]] 0]
if {$worst_setup < -15.0 || $worst_hold < 0.0} {
    error [format "global routes leave setup at %.1f ps and hold at %.1f ps: not routed in detail" $worst_setup \
        $worst_hold]
}

# FILL
# Filler and decap cells of every threshold flavour go in before detailed routing, so that the router sees them.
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
write_def $results/lugenda_cst.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $results/lugenda_cst.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/lugenda_cst.spef
set report [open $results/route.rpt w]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report
