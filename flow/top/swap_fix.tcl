set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set top_dir $flow_dir/top
set results $::env(RESULTS_DIR)
set hold_margin $::env(HOLD_MARGIN)
source $flow_dir/corners.tcl
read_liberty -corner slow $::env(TILE_SLOW_LIB)
read_liberty -corner fast $::env(TILE_FAST_LIB)

# SWAP-ARM FIX
# The slave registers an arming write only while the epoch's swap_pending reads 0: arm_write's next state is ANDed
# with the complement of swap_pending, which the pending register's QN pin carries. The gate is added on the signed-off
# top, placed beside the arm_write register, and only its nets are routed again. Flops, clock trees, tiles, pins and
# the power grid stay as they are.
read_db $::env(BASE_DB)
source $flow_dir/parasitics.tcl
source $top_dir/layers.tcl
source $flow_dir/timing_report.tcl
source $::env(LAYOUT_OPTIONS)
read_spef $::env(BASE_SPEF)
set ::clock_tree_built 1

proc read_mode {mode} {
    read_sdc $::env(SDC_DIR)/$::env(SDC_NAME).$mode.sdc
    set_propagated_clock [all_clocks]
}
read_mode func

set block [ord::get_db_block]
set fill_pattern {^(TAPCELL|FILLER|DECAP)}

# START STATE
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::fill_pattern [[$inst getMaster] getName]]} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}
set start [instance_states]

# REGISTERS
# Each is found among the registers by its RTL name, which synthesis keeps ahead of a '$' suffix.
proc find_register {name} {
    set found {}
    foreach cell [all_registers -cells] {
        set inst_name [get_full_name $cell]
        if {[string first "$name\$" $inst_name] == 0} {
            lappend found $inst_name
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers named $name: $found"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}

set arm [find_register u_axi_slave.arm_write]
set pending [find_register u_epoch.swap_pending]
foreach {inst pin} [list $arm D $pending QN] {
    if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "[$inst getName] has no connected $pin pin"
    }
}
set arm_next [[$arm findITerm D] getNet]
set pending_low [[$pending findITerm QN] getNet]
set report [open $results/swap_fix_cone.rpt w]
puts $report "arm_write register [$arm getName] ([[$arm getMaster] getName]), next state on net [$arm_next getName]"
puts $report "swap_pending register [$pending getName] ([[$pending getMaster] getName]), complement on net\
    [$pending_low getName]"
close $report

# EDIT
# Fill is taken out only around the register, so that the rest of the top keeps its fill cells and names.
set arm_box [$arm getBBox]
set reach_x [expr {3 * [$block getDbUnitsPerMicron]}]
set reach_y [expr {[$block getDbUnitsPerMicron] / 4}]
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < [$arm_box xMin] - $reach_x || [$box xMin] > [$arm_box xMax] + $reach_x} continue
    if {[$box yMax] < [$arm_box yMin] - $reach_y || [$box yMin] > [$arm_box yMax] + $reach_y} continue
    odb::dbInst_destroy $inst
}

# The aging revision's database still marks its flops dont-touch, which would refuse the new connection.
set held {}
foreach object [list $arm $arm_next $pending_low] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}
global_route -start_incremental
set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set gate [odb::dbInst_create $block $master swap_fix_arm_gate]
set gated [odb::dbNet_create $block swap_fix_arm_next]
set arm_d [$arm findITerm D]
$arm_d disconnect
$arm_d connect $gated
[$gate findITerm A] connect $arm_next
[$gate findITerm B] connect $pending_low
[$gate findITerm Y] connect $gated
$gate setLocation [$arm_box xMin] [$arm_box yMin]
$gate setPlacementStatus PLACED
foreach object $held {
    $object setDoNotTouch 1
}

# PLACEMENT
# Every other placed cell is locked, so that legalisation moves the new gate alone.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ne $gate && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The three nets whose pins changed lose their wires and are routed again from new guides.
foreach net [list $arm_next $pending_low $gated] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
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
detailed_route -output_drc $results/swap_fix_route_drc.rpt -verbose 1

# DISTURBED PATHS
# Setup and hold through the gate and the pending register's complement, on the router's extraction, in each mode.
# Repair runs only if one of them misses its margin.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
proc disturbed_slacks {pins} {
    set slacks {}
    foreach delay {max min} {
        set worst 1e6
        foreach pin $pins {
            foreach path [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
        lappend slacks $worst
    }
    return $slacks
}
set disturbed_pins [list swap_fix_arm_gate/Y [$pending getName]/QN]
set report [open $results/swap_fix_paths.rpt w]
set repair 0
foreach mode {func shift} {
    read_mode $mode
    lassign [disturbed_slacks $disturbed_pins] setup hold
    puts $report [format "%-5s setup %7.1f ps  hold %7.1f ps (margin %s ps)" $mode $setup $hold $hold_margin]
    if {$setup < 0.0 || $hold < $hold_margin} {
        set repair 1
    }
}
if {$repair} {
    remove_fillers
    foreach mode {func shift} {
        read_mode $mode
        repair_routed_eco $hold_margin $platform_dir/rcx_patterns.rules
    }
    filler_placement $fill_cells
    global_connect
    puts $report "repair run on the disturbed paths"
} else {
    puts $report "no repair needed"
}
close $report

# FAULTS
lassign [routed_faults $results/swap_fix_drc.rpt] markers opens
set antennas [check_antennas -report_file $results/antenna.rpt]
if {$markers > 0 || $opens > 0 || $antennas > 0} {
    error "the ECO leaves $markers router markers, $opens opens and $antennas antenna faults"
}

write_db $results/6_2_swap_fix.odb
write_def $results/lugenda_cst.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $results/lugenda_cst.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/lugenda_cst.spef

# DISTURBANCE
set added {}
set resized 0
set moved {}
set end [instance_states]
dict for {name state} $end {
    if {![dict exists $start $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $start $name] master location
    if {$master ne [lindex $state 0]} {
        incr resized
    }
    if {$location ne [lindex $state 1]} {
        lappend moved $name
    }
}
set removed [expr {[dict size $start] - ([dict size $end] - [llength $added])}]
set instances [dict size $start]
set report [open $results/swap_fix.rpt w]
puts $report "instances at the start, without taps and fill: $instances"
puts $report [format "cells added %d, resized %d: %d of %d allowed (4%%)" [llength $added] $resized \
    [expr {[llength $added] + $resized}] [expr {int(0.04 * $instances)}]]
puts $report [format "cells moved %d of %d allowed (2%%), removed %d" [llength $moved] [expr {int(0.02 * $instances)}] \
    $removed]
puts $report "added: [lsort $added]"
puts $report "moved: [lsort $moved]"
puts $report "router violations $markers"
puts $report "opens $opens"
puts $report "antenna violations $antennas"
close $report
