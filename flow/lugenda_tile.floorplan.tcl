set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
source $flow_dir/libraries.tcl

proc save_stage {name} {
    write_def $::results/$name.def
    write_db $::results/$name.odb
}

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $::env(TILE_CELL)
source $flow_dir/constraints.tcl

# OUTLINE
# Utilization counts standard cells and macros against the core. The standard cells are taken as they will be after the
# scan swap, the clock tree and repair, which add about 15% to the synthesized logic.
set utilization 0.50
set cell_growth 1.15
set aspect 2.0
set band_height 84.0
set band_gap 0.288
set row_step 2.16

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}
set expected_area [expr {($cell_area + $scan_area) * $cell_growth}]
set core_area [expr {($expected_area + $macro_area) / $utilization}]

set code_macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set inst
}]
set engines [expr {[llength $code_macros] / 2}]

# The height is that of the 2:1 outline, or of the engine bands where they stack higher, and the width follows from the
# utilization. The height is rounded up to an even number of rows, which keeps the rails in step when the tile is
# mirrored, and the width to a multiple of 0.432 um, which keeps sites and M5 tracks in step when the tile is stepped
# at the top.
set bands_height [expr {$engines * $band_height + ($engines - 1) * $band_gap}]
set core_height [expr {1.08 * ceil(max($bands_height, sqrt($aspect * $core_area)) / 1.08)}]
set core_width [expr {0.432 * ceil($core_area / $core_height / 0.432)}]

# The height that the bands leave is shared out as macro-free rows of engine logic, one below each band: the southern
# one is the pin strip along the pin edge, the others lie between the bands. Each row is a whole number of row_step, on
# which both the cell rows and the M4 tracks of the macros' pins stay in step. What is left stays at the north edge.
set free_row [expr {$row_step * floor(($core_height - $bands_height) / $engines / $row_step)}]
set north_left [expr {$core_height - $bands_height - $engines * $free_row}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/parasitics.tcl

set report [open $results/floorplan.rpt w]
puts $report [format "engines                 %d" $engines]
puts $report [format "synthesized cells um2   %.1f" $cell_area]
puts $report [format "scan swap adds um2      %.1f" $scan_area]
puts $report [format "expected cells um2     %.1f (x %.2f for tree and repair)" $expected_area $cell_growth]
puts $report [format "macros um2              %.1f" $macro_area]
puts $report [format "engine bands um         %d x %.1f, %.3f apart, %.3f left at the north edge" $engines \
    $band_height [expr {$band_gap + $free_row}] $north_left]
puts $report [format "free rows um            %d x %.2f, one below each band" $engines $free_row]
puts $report [format "core um                 %.3f x %.3f" $core_width $core_height]
puts $report [format "aspect ratio            1:%.2f" [expr {$core_height / $core_width}]]
puts $report [format "utilization now         %.1f%%" [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "utilization expected    %.1f%%" [expr {100 * ($expected_area + $macro_area) / ($core_width * $core_height)}]]
close $report
save_stage 2_1_floorplan

# MACROS
# Engine e owns the band of code-macro height whose top lies e bands below the top of the bands, so engine 0 is
# furthest from the pins and the last engine's macros stand nearest the south edge, above the pin strip. E1-B stands
# at the west edge, mirrored so that its pins face east, and E1-C at the east edge with its pins facing west. The three
# parameter macros stand in a column at the middle of the band, pins facing west. The bands start on multiples of the
# M4 pitch, on which the macros' pins are on track. The code macros of neighbouring bands stand at least six M4 tracks
# apart, because each has pins at its corners, and the router could not reach them against the obstruction of a macro
# that abutted.
set param_gap 2.16
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {![regexp {g_engine\\?\[(\d+)\\?\]\.u_engine\.(u_code_e1b|u_code_e1c|u_param(\d))\.u_macro} $name -> engine role param]} {
        error "macro $name is not in an engine"
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set band_bottom [expr {$free_row + ($engines - 1 - $engine) * ($band_height + $band_gap + $free_row)}]
    switch -glob $role {
        u_code_e1b {
            place_macro -macro_name $name -location [list 0 $band_bottom] -orientation MY
        }
        u_code_e1c {
            place_macro -macro_name $name -location [list [expr {$core_width - $width}] $band_bottom] -orientation R0
        }
        u_param* {
            set column_height [expr {3 * $height + 2 * $param_gap}]
            set x [expr {($core_width - $width) / 2}]
            set y [expr {$band_bottom + 0.048 * round((($band_height - $column_height) / 2 + $param * ($height + $param_gap)) / 0.048)}]
            place_macro -macro_name $name -location [list $x $y] -orientation R0
        }
    }
    $inst setPlacementStatus FIRM
}

# Every macro must lie inside the core and clear of the others.
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend placed $inst
}
save_stage 2_2_macros

# PIN STRIP
# The bus slave, the tile sum and the registers at the pins are held to a strip along the south edge, between the
# columns of the code macros, which may stand on that edge. The strip keeps the keep-out of the macros' pin edges clear
# for the engine's own S1 logic. A register at a pin is the one flop that a port's net reaches.
set macro_keepout 5.0
set strip_density 0.25
set strip_modules {u_bus u_tile_sum}
set code_width [expr {double([[[lindex $code_macros 0] getMaster] getWidth]) / $dbu}]
set strip_west [expr {$code_width + $macro_keepout}]
set strip_east [expr {$core_width - $code_width - $macro_keepout}]

set members {}
foreach inst [$block getInsts] {
    foreach module $strip_modules {
        if {[string match "$module.*" [$inst getName]]} {
            dict set members $inst 1
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D QN}} {
            lappend registers $inst
        }
    }
    if {[llength $registers] == 1} {
        dict set members [lindex $registers 0] 1
    }
}

# Synthesis names only the registers and gates of a module, so the strip is sized for its members at a quarter of its
# area, which leaves the rest for the logic between them that the placer pulls in.
set member_area 0.0
foreach inst [dict keys $members] {
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set strip_height [expr {max(2.16, 0.54 * ceil($member_area / $strip_density / ($strip_east - $strip_west) / 0.54))}]

set region [odb::dbRegion_create $block pin_strip]
odb::dbBox_create $region [expr {round($strip_west * $dbu)}] 0 [expr {round($strip_east * $dbu)}] \
    [expr {round($strip_height * $dbu)}]
$region setRegionType INCLUSIVE
set strip [odb::dbGroup_create $region pin_strip]
foreach inst [dict keys $members] {
    $strip addInst $inst
}

set report [open $results/floorplan.rpt a]
puts $report [format "pin strip cells         %d, %.1f um2" [dict size $members] $member_area]
puts $report [format "pin strip um            %.3f to %.3f, %.2f high" $strip_west $strip_east $strip_height]
close $report

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2
save_stage 2_3_taps

# POWER GRID
source $flow_dir/power_grid.tcl
save_stage 2_4_grid

# PINS
# Every pin is on the south edge, on M5, between the two southern code macros. The control bus takes the western
# part, nearest the AXI4-Lite slave at the top, the tile sum the eastern part, and clock, resets, epoch and scan the
# middle. The parts follow the pin counts (51, 13 and 39). The pins are placed after the grid and kept clear of its
# M5 straps, which reach the edge, because pins placed first lay under the straps.
set pins_west $code_width
set pins_east [expr {$core_width - $code_width}]
set span [expr {$pins_east - $pins_west}]
set middle_west [expr {$pins_west + 0.55 * $span}]
set middle_east [expr {$pins_west + 0.70 * $span}]
foreach {from to patterns} [list \
    $pins_west $middle_west {rst_ctrl_n cbus_valid cbus_write cbus_addr[*] cbus_wdata[*] cbus_resp_valid cbus_resp_error} \
    $middle_west $middle_east {clk rst_core_n ctrl_clk_en epoch_swap scan_en scan_in[*] scan_out[*]} \
    $middle_east $pins_east {tsum_valid tsum_i[*] tsum_q[*]}] {
    set names [lmap port [get_ports $patterns] { get_full_name $port }]
    set_io_pin_constraint -region bottom:$from-$to -pin_names $names
}
set strap_clearance 0.1
set excluded [list -exclude left:* -exclude right:* -exclude top:* -exclude bottom:0-$pins_west \
                  -exclude bottom:$pins_east-$core_width]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5" || [$box yMin] > $dbu / 2} continue
            set from [expr {double([$box xMin]) / $dbu - $strap_clearance}]
            set to [expr {double([$box xMax]) / $dbu + $strap_clearance}]
            lappend excluded -exclude bottom:[format %.3f $from]-[format %.3f $to]
        }
    }
}
place_pins -hor_layers M4 -ver_layers M5 {*}$excluded
save_stage 2_5_pins

# SCAN FLOPS
source $flow_dir/scan_swap.tcl
source $flow_dir/supply_check.tcl
save_stage 2_6_scan_swap
