set level $::env(LEVEL)
set tile_cell [expr {[info exists ::env(TILE_CELL)] ? $::env(TILE_CELL) : "lugenda_tile"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$macro.lef
}
if {$level eq "top"} {
    read_lef $::env(TILE_LEF)
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set failures 0

proc judge {ok item text} {
    if {$ok} {
        puts [format "PASS %-24s %s" $item $text]
    } else {
        puts [format "FAIL %-24s %s" $item $text]
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# TARGETS
# The specification's values; the tolerances say what "about" allows.
set tile_utilization {0.45 0.55}
set tile_aspect {1.8 2.4}
set reserved_share 0.33
set channel_limit 12.0
set chain_limit 3000
set side_reach 40.0
set top_layer [dict get {tile M6 top M7} $level]

# ROUTING LAYERS
# The flow's setting of the highest signal layer.
set settings [read [open $::env(SETTINGS)]]
if {[regexp {set_routing_layers\s+-signal\s+(M\d+)-(M\d+)} $settings -> low high]} {
    judge [expr {$high eq $top_layer}] routing_layers "signals on $low to $high, the level's top layer is $top_layer"
} else {
    judge 0 routing_layers "no set_routing_layers -signal in $::env(SETTINGS)"
}

# UTILIZATION AND OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$level eq "tile"} {
    set utilization [expr {($cell_area + $macro_area) / ($die_width * $die_height)}]
    lassign $tile_utilization least most
    judge [expr {$utilization >= $least && $utilization <= $most}] utilization \
        [format "%.1f%% of %.2f x %.2f um (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] \
        $die_width $die_height $cell_area $macro_area]
    set aspect [expr {$die_height / $die_width}]
    lassign $tile_aspect least most
    judge [expr {$aspect >= $least && $aspect <= $most}] aspect [format "1:%.2f" $aspect]
}

# PINS
# Tile: every pin on the south edge, on M5. Top: the AXI4-Lite, control, reset, epoch and scan pins on the west edge
# within reach of the spine, the sample output on the east edge.
set spine_centre [expr {$die_height / 2}]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] == 0} {
        lappend misplaced "$name (no shape)"
        continue
    }
    incr pin_count
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$level eq "tile"} {
        set ok [expr {$y < 0.5 && $layer eq "M5"}]
    } elseif {[string match sample_* $name]} {
        set ok [expr {$x > $die_width - 0.5}]
    } else {
        set ok [expr {$x < 0.5 && abs($y - $spine_centre) <= $side_reach}]
    }
    if {!$ok} {
        lappend misplaced [format "%s (%s at %.2f, %.2f)" $name $layer $x $y]
    }
}
judge [expr {$pin_count > 0 && [llength $misplaced] == 0}] pin_sides \
    "$pin_count pins, [llength $misplaced] off their side [lrange $misplaced 0 4]"

# MACROS
if {$level eq "tile"} {
    # E1-B at the west edge mirrored (pins east), E1-C at the east edge (pins west), engine 0 furthest from the pins.
    set wrong {}
    set band_bottoms {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set name [$inst getName]
        if {![regexp {g_engine\\?\[(\d+)\\?\]\.u_engine\.(u_code_e1[bc])\.} $name -> engine role]} {
            lappend wrong "$name (not an engine's code macro)"
            continue
        }
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$role eq "u_code_e1b"} {
            set ok [expr {$orient eq "MY" && [$box xMin] == [$die xMin]}]
        } else {
            set ok [expr {$orient eq "R0" && [$box xMax] == [$die xMax]}]
        }
        if {!$ok} {
            lappend wrong "$name ($orient at [um [$box xMin]])"
        }
        dict set band_bottoms $engine [$box yMin]
    }
    set engines [lsort -integer [dict keys $band_bottoms]]
    set ordered 1
    for {set index 1} {$index < [llength $engines]} {incr index} {
        if {[dict get $band_bottoms [lindex $engines $index]] >= [dict get $band_bottoms [lindex $engines $index-1]]} {
            set ordered 0
        }
    }
    judge [expr {[llength $wrong] == 0 && [llength $engines] > 0}] macro_orientation \
        "[llength $engines] engines, [llength $wrong] code macros out of place [lrange $wrong 0 2]"
    judge $ordered engine_order "engine 0 furthest from the south edge"
} else {
    # Upper row R0, lower row MX, the spine between them and channels between neighbours at most 12 um.
    set tiles {}
    set wrong {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tile_cell} continue
        set name [$inst getName]
        if {![regexp {^u_tile(\d)$} $name -> index]} {
            lappend wrong "$name (unexpected name)"
            continue
        }
        set want [expr {$index < 4 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $want} {
            lappend wrong "$name ([$inst getOrient], want $want)"
        }
        dict set tiles $index [$inst getBBox]
    }
    judge [expr {[dict size $tiles] == 8 && [llength $wrong] == 0}] tile_orientation \
        "[dict size $tiles] tiles, [llength $wrong] wrong [lrange $wrong 0 2]"
    set widest 0.0
    set spine 0.0
    if {[dict size $tiles] == 8} {
        foreach row {{0 1 2 3} {4 5 6 7}} {
            foreach west [lrange $row 0 2] east [lrange $row 1 3] {
                set gap [um [expr {[[dict get $tiles $east] xMin] - [[dict get $tiles $west] xMax]}]]
                set widest [expr {max($widest, $gap)}]
            }
        }
        set spine [um [expr {[[dict get $tiles 0] yMin] - [[dict get $tiles 4] yMax]}]]
    }
    judge [expr {$widest > 0 && $widest <= $channel_limit}] channels [format "widest channel %.2f um" $widest]
    judge [expr {$spine > 0 && $spine <= $channel_limit}] spine [format "spine %.2f um" $spine]
}

# KEEP-OUTS
# The tile leaves a third of its M6 to the top: routing blockages that span the tile, with no supply shape inside.
if {$level eq "tile"} {
    set m6 [[ord::get_db_tech] findLayer M6]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m6} continue
        if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
        lappend bands [list [$box yMin] [$box yMax]]
    }
    set reserved 0.0
    foreach band $bands {
        set reserved [expr {$reserved + [um [expr {[lindex $band 1] - [lindex $band 0]}]]}]
    }
    set share [expr {$reserved / $die_height}]
    judge [expr {$share >= $reserved_share}] m6_bands \
        [format "%d bands, %.2f um of %.2f um (%.1f%%)" [llength $bands] $reserved $die_height [expr {100 * $share}]]
    set intruding 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne $m6} continue
                foreach band $bands {
                    if {[$wire yMin] < [lindex $band 1] && [$wire yMax] > [lindex $band 0]} {
                        incr intruding
                    }
                }
            }
        }
    }
    judge [expr {$intruding == 0}] m6_bands_free "$intruding supply shapes on M6 inside the bands"
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers and scan flops (SI to QN) to a scan_out port.
# The next scan elements on a net: scan inputs of flops, tile chains and scan_out ports, reached directly or through
# buffers and inverters only, as hold repair leaves them. Functional loads are passed over. Setup repair may also hang
# a scan input at the far end of the buffer tree of a busy net, behind clock inverters and up to 30 cells deep (the
# pin strip's request registers of the 128-channel tile), so the search goes 64 cells deep.
proc scan_next {net depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {$master eq $::tile_cell && [string match scan_in* $pin]} {
            lappend found [list tile $iterm]
        } elseif {$depth < 64 && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_next [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

set visited {}
set lengths {}
set broken {}
set sync_ends {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name]} continue
    set net [$bterm getNet]
    set length 0
    set last ""
    set steps 0
    while {1} {
        if {[incr steps] > 100000} {
            lappend broken "$name (loop)"
            break
        }
        set next [scan_next $net 0]
        if {[llength $next] != 1} {
            lappend broken "$name ([llength $next] scan loads after $length flops)"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            break
        }
        switch $kind {
            flop {
                if {[dict exists $visited [$object getName]]} {
                    lappend broken "$name (flop [$object getName] on two chains)"
                    break
                }
                dict set visited [$object getName] 1
                incr length
                set last [$object getName]
                set net [[$object findITerm QN] getNet]
            }
            tile {
                # A tile chain goes on from the tile's scan_out of the same index; its flops count at the tile.
                regexp {scan_in\[(\d+)\]} [[$object getMTerm] getName] -> index
                set tile_inst [$object getInst]
                set net [[$tile_inst findITerm "scan_out\[$index\]"] getNet]
                set last "[$tile_inst getName]/scan_out\[$index\]"
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            lappend broken "$name (open after $length flops)"
            break
        }
    }
    dict set lengths $name $length
    if {[string match "*u_sync_*stage1*" $last]} {
        lappend sync_ends "$name ends on $last"
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
set longest [expr {[dict size $lengths] ? max(0, [tcl::mathfunc::max {*}[dict values $lengths]]) : 0}]
set expected_chains [dict get {tile 4 top 32} $level]
judge [expr {[dict size $lengths] == $expected_chains && [llength $broken] == 0}] chains \
    "[dict size $lengths] chains of $expected_chains, [llength $broken] broken [lrange $broken 0 2]"
judge [expr {[dict size $visited] == $scan_flops && $scan_flops > 0}] chain_coverage \
    "[dict size $visited] of $scan_flops scan flops on a chain"
judge [expr {$plain_flops == 0}] scan_swap "$plain_flops flops without scan"
# A top chain also runs through one tile chain, whose length the tile's check gives (TILE_CHAIN_FLOPS).
set inner [expr {$level eq "top" ? $::env(TILE_CHAIN_FLOPS) : 0}]
judge [expr {$longest + $inner <= $chain_limit}] chain_length \
    "longest chain [expr {$longest + $inner}] flops ($longest of the level's own, $inner in a tile)"
judge [expr {[llength $sync_ends] == 0}] chain_ends "[llength $sync_ends] chains end on a synchronizer's first stage"

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
