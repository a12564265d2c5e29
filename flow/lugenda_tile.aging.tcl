set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/corners.tcl

# AGING ECO
# The signed-off tile is repaired for the revised aging guidance, 10 ps of hold uncertainty and 100 ps of signal
# transition, which its constraints add to the base ones. Flops, clock gates, the clock trees and their nets, macros,
# pins and the power grid stay as they are, so repair may only add cells and resize combinational ones on data nets.
read_db $::env(BASE_DB)
source $flow_dir/parasitics.tcl
read_spef $::env(BASE_SPEF)
set ::clock_tree_built 1
source $flow_dir/constraints.tcl
source $flow_dir/timing_report.tcl
source $::env(LAYOUT_OPTIONS)
set_propagated_clock [all_clocks]
report_stage_timing $results/before
# The count lowers the design's transition limit to 100 ps, which the ECO's constraints set anyway.
set slow_nets_before [count_slew_band 100 1e6 slow]

# FROZEN
set block [ord::get_db_block]
set frozen_cells [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ ICG*"]]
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
# The margin of 4 ps covers the difference between the router's extraction and sign-off's at the fast corner (up
# to 3.7 ps in the tile, runs/012).
set fill_cells {}
foreach flavour {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$flavour
    }
}
remove_fillers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_routed_eco 4 $platform_dir/rcx_patterns.rules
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
set cell [[ord::get_db_block] getName]
write_def $results/$cell.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $results/$cell.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$cell.spef
read_spef $results/$cell.spef
report_stage_timing $results/after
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
