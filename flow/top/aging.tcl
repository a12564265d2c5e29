set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set top_dir $flow_dir/top
set results $::env(RESULTS_DIR)
set tile_cell $::env(TILE_CELL)
source $flow_dir/corners.tcl
read_liberty -corner slow $::env(TILE_SLOW_LIB)
read_liberty -corner fast $::env(TILE_FAST_LIB)

# AGING ECO
# The signed-off top is repaired for the revised aging guidance, 10 ps of hold uncertainty and 100 ps of signal
# transition, with the revised tile's views, in each mode. Flops, clock gates, the clock trees and their nets, the
# tiles, pins and the power grid stay as they are, so repair may only add cells and resize combinational ones on data
# nets.
read_db $::env(BASE_DB)
source $flow_dir/parasitics.tcl
source $top_dir/layers.tcl
source $flow_dir/timing_report.tcl
source $::env(LAYOUT_OPTIONS)
read_spef $::env(BASE_SPEF)
set ::clock_tree_built 1

proc read_mode {mode} {
    read_sdc $::env(SDC_DIR)/lugenda_cst.$mode.sdc
    set_propagated_clock [all_clocks]
}
read_mode func
report_stage_timing $results/before
# The count lowers the design's transition limit to 100 ps, which the ECO's constraints set anyway.
set slow_nets_before [count_slew_band 100 1e6 slow]

# FROZEN
set block [ord::get_db_block]
set frozen_cells [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
                      [get_cells -filter "ref_name == $tile_cell"]]
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend frozen_cells [get_cells [[$iterm getInst] getName]]
        }
    }
}
set_dont_touch $frozen_cells
set_dont_touch $clock_nets

# START STATE
# Master and location of every instance, to count what the ECO adds, resizes and moves.
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}
set start [instance_states]

# REPAIR
# The margin of 9 ps covers the difference between the router's extraction and sign-off's at the fast corner, up to
# 8.6 ps at the top where the clock trees' wires differ (runs/012).
set fill_cells {}
foreach flavour {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
remove_fillers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
foreach mode {func shift} {
    read_mode $mode
    repair_routed_eco 9 $platform_dir/rcx_patterns.rules
}
filler_placement $fill_cells
global_connect
check_placement -verbose
source $flow_dir/supply_check.tcl

# DISTURBANCE
set added 0
set resized 0
set moved 0
set end [instance_states]
dict for {name state} $end {
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    lassign [dict get $start $name] master location
    if {$master ne [lindex $state 0]} {
        incr resized
    }
    if {$location ne [lindex $state 1]} {
        incr moved
    }
}
set removed [expr {[dict size $start] - ([dict size $end] - $added)}]

lassign [routed_faults $results/aging_drc.rpt] markers opens
set antennas [check_antennas -report_file $results/antenna.rpt]
if {$markers > 0 || $opens > 0 || $antennas > 0} {
    error "the ECO leaves $markers router markers, $opens opens and $antennas antenna faults"
}

write_db $results/6_1_aging.odb
write_def $results/lugenda_cst.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $results/lugenda_cst.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/lugenda_cst.spef
set instances [dict size $start]
set report [open $results/aging.rpt w]
puts $report "instances at the start, without taps and fill: $instances"
puts $report [format "cells added %d, resized %d: %d of %d allowed (4%%)" $added $resized [expr {$added + $resized}] \
    [expr {int(0.04 * $instances)}]]
puts $report [format "cells moved %d of %d allowed (2%%), removed %d" $moved [expr {int(0.02 * $instances)}] $removed]
puts $report "signal nets over 100 ps at the slow corner before the ECO: $slow_nets_before"
puts $report "router violations $markers"
puts $report "opens $opens"
puts $report "antenna violations $antennas"
close $report
