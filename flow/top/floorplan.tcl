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

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_verilog $::env(NETLIST)
link_design lugenda_cst
read_sdc $::env(SDC_FILE)

# OUTLINE
# Two rows of four tiles about the spine, with a strip for the port cells at the west and east edges. Tile origins and
# channel widths step by 0.432 um, a whole number of sites and of M5 tracks, so the tiles' M5 pins land on the top's
# tracks. The spine is a whole number of rows, so the upper row of tiles starts on a row boundary.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set tile_master [$db findMaster $tile_cell]
if {$tile_master eq "NULL"} {
    error "the tile's abstract has no cell $tile_cell"
}
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

set step 0.432
set row_height 0.27
set channel_limit 12.0
set port_strip_least 10.0
set channel [expr {$step * floor($channel_limit / $step + 1e-9)}]
set spine [expr {$row_height * floor($channel_limit / $row_height + 1e-9)}]
set port_strip [expr {$step * ceil($port_strip_least / $step - 1e-9)}]
set columns 4

set die_width [expr {2 * $port_strip + $columns * $tile_width + ($columns - 1) * $channel}]
set die_height [expr {2 * $tile_height + $spine}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
source $flow_dir/parasitics.tcl
source $top_dir/layers.tcl

set spine_bottom $tile_height
set spine_top [expr {$tile_height + $spine}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
save_stage 2_1_floorplan

# TILES
# Column k holds u_tile{k} above the spine, unmirrored, and u_tile{k+4} below it, mirrored about x, so that the
# south-edge pins of every tile face the spine.
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_cell} continue
    $inst getName
}]]
if {[llength $tiles] != 2 * $columns} {
    error "expected [expr {2 * $columns}] tiles, found [llength $tiles]"
}
foreach name $tiles {
    if {![regexp {^u_tile(\d+)$} $name -> index]} {
        error "tile instance $name is not named u_tile<k>"
    }
    set column [expr {$index % $columns}]
    set x [expr {$port_strip + $column * ($tile_width + $channel)}]
    if {$index < $columns} {
        place_macro -macro_name $name -location [list $x $spine_top] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x 0] -orientation MX
    }
    [$block findInst $name] setPlacementStatus FIRM
}

# The top's own cells stay in the spine, the channels and the port strips.
foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
save_stage 2_2_tiles

# PINS
# AXI4-Lite, resets, epoch, control-clock phase and scan enter at the west edge within 40 um of the spine, the clock at
# the spine itself, and the sample output leaves at the east edge beside the spine.
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}
set west_reach 40.0
set_io_pin_constraint -region left:[expr {$spine_middle - $west_reach}]-[expr {$spine_middle + $west_reach}] \
    -pin_names [port_names {s_axi_* rst_n ctrl_clk_en epoch_strobe scan_*}]
set_io_pin_constraint -region left:[expr {$spine_middle - 1}]-[expr {$spine_middle + 1}] -pin_names [port_names clk]
set_io_pin_constraint -region right:[expr {$spine_middle - 20}]-[expr {$spine_middle + 20}] \
    -pin_names [port_names {sample_data[*] sample_valid}]
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude bottom:*
save_stage 2_3_pins

# TAPS
# Rows stop 0.432 um short of the tiles' sides and two rows short of their pin edges, so no cell abuts a tile.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $step -halo_width_y [expr {2 * $row_height}]
save_stage 2_4_taps

# POWER GRID
source $top_dir/power_grid.tcl
save_stage 2_5_grid

# SCAN FLOPS
source $flow_dir/scan_swap.tcl
save_stage 2_6_scan_swap

# FLOORPLAN REPORT
set report [open $results/floorplan.rpt w]
puts $report [format "die um                  %.3f x %.3f" $die_width $die_height]
puts $report [format "tile um                 %.3f x %.3f" $tile_width $tile_height]
foreach name $tiles {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "%-23s %.3f %.3f %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [$inst getOrient]]
}

# Channel widths are measured between the placed tiles, each to its nearest neighbour east and north.
set channel_widths {}
set spine_widths {}
foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    set east {}
    set north {}
    foreach other $tiles {
        set neighbour [[$block findInst $other] getBBox]
        set overlap_x [expr {min([$box xMax], [$neighbour xMax]) - max([$box xMin], [$neighbour xMin])}]
        set overlap_y [expr {min([$box yMax], [$neighbour yMax]) - max([$box yMin], [$neighbour yMin])}]
        if {$overlap_y > 0 && [$neighbour xMin] >= [$box xMax]} {
            lappend east [expr {double([$neighbour xMin] - [$box xMax]) / $dbu}]
        }
        if {$overlap_x > 0 && [$neighbour yMin] >= [$box yMax]} {
            lappend north [expr {double([$neighbour yMin] - [$box yMax]) / $dbu}]
        }
    }
    if {[llength $east]} {
        lappend channel_widths [format %.3f [tcl::mathfunc::min {*}$east]]
    }
    if {[llength $north]} {
        lappend spine_widths [format %.3f [tcl::mathfunc::min {*}$north]]
    }
}
puts $report [format "channels between tiles  %s um (%d)" [lsort -real -unique $channel_widths] [llength $channel_widths]]
puts $report [format "spine                   %s um (%d)" [lsort -real -unique $spine_widths] [llength $spine_widths]]
puts $report [format "port strips             %.3f um" $port_strip]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spine_area [expr {$die_width * $spine}]
set free_area [expr {$die_width * $die_height - 2 * $columns * $tile_width * $tile_height}]
puts $report [format "spine um2               %.1f" $spine_area]
puts $report [format "outside the tiles um2   %.1f" $free_area]
puts $report [format "top cells um2           %.1f (after the scan swap)" $cell_area]
puts $report [format "spine utilization       %.1f%% if every cell sat in the spine" [expr {100 * $cell_area / $spine_area}]]
close $report
