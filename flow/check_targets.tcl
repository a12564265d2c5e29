set level $::env(LEVEL)
set tile_cell [expr {[info exists ::env(TILE_CELL)] ? $::env(TILE_CELL) : "lugenda_tile"}]
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc judge {ok item text} {
    puts [format "%s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures > 0} {
        puts "TARGET CHECK FAIL: $::failures items"
        exit 1
    }
    puts "TARGET CHECK PASS"
    exit 0
}

# INPUTS
set inputs [list LAYOUT_DEF]
if {$level eq "top"} {
    lappend inputs TILE_LEF TILE_LIB
}
if {[info exists ::env(SPEF)]} {
    lappend inputs SPEF
}
set missing {}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        lappend missing "$name [expr {[info exists ::env($name)] ? $::env($name) : {(unset)}}]"
    }
}
set text [expr {[llength $missing] ? "missing [join $missing {, }]" : "[join $inputs {, }] found"}]
judge [expr {$level in {tile top} && [llength $missing] == 0}] inputs "level $level, $text"
if {$failures > 0} {
    finish
}

# LAYOUT AND LIBRARIES
# Slow corner only: SS, 0.63 V, 100 C. The standard cells come first, because the first library sets the units. The
# macros have typical views only.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
    }
}
foreach macro {fakeram_256x128 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$macro.lef
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {$level eq "top"} {
    read_lef $::env(TILE_LEF)
    read_liberty $::env(TILE_LIB)
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELLS
# Macros, tiles and cells without a signal pin (taps, end caps, fill) are left out of the counts. Hold repair names
# its buffers and delay cells hold1, hold2 and so on, and no other step uses that name.
set hold_pattern {^hold\d+$}
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {$signals == 0} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    incr slvt [string match *_SL [$master getName]]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
set slvt_share [expr {$cells ? double($slvt) / $cells : 1.0}]
judge [expr {$cells > 0 && $slvt_share <= 0.25}] slvt_share \
    [format "%.1f%% (%d of %d cells), limit 25%%" [expr {100 * $slvt_share}] $slvt $cells]
set hold_share [expr {$cell_area > 0 ? $hold_area / $cell_area : 1.0}]
judge [expr {$cell_area > 0 && $hold_share < 0.08}] hold_buffer_area \
    [format "%.2f%% (%d cells named hold*, %.1f of %.1f um2), limit 8%%" [expr {100 * $hold_share}] $hold_cells \
        $hold_area $cell_area]

# CLOCK TRANSITION
# The constraints' clock-path limit of 75 ps is not among the limits that the timer reports, so every pin on a clock
# net is measured here at the slow corner, with the extracted parasitics or, before routing, an estimate.
set ::clock_tree_built 1
set top_name [expr {[info exists ::env(TOP_NAME)] ? $::env(TOP_NAME) : "lugenda_cst"}]
read_sdc $flow_dir/../constraints/[dict get [list tile $tile_cell top $top_name] $level].func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set wires "extracted"
} else {
    source $flow_dir/parasitics.tcl
    if {$level eq "top"} {
        source $flow_dir/top/layers.tcl
    }
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated [lmap line [split $annotation \n] {string trim $line}]
set clock_pins 0
set bare_nets {}
set worst_slew 0.0
set worst_pin ""
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {[$iterm isOutputSignal] && $name in $unannotated} {
            lappend bare_nets [$net getName]
        }
        set slew [get_property $pin slew_max]
        incr clock_pins
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
judge [expr {$clock_pins > 0 && [llength $bare_nets] == 0 && $worst_slew <= 75.0}] clock_transition \
    [format "worst %.1f ps at %s over %d clock pins, wires %s, %d clock nets without them, limit 75 ps" \
        $worst_slew $worst_pin $clock_pins $wires [llength $bare_nets]]

# RESERVED M6 BANDS
# The routed tile must leave the top's bands (M6 blockages across the tile) free of its own signal wires and vias.
if {$level eq "tile"} {
    set m6 [[ord::get_db_tech] findLayer M6]
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    set routed 0
    set inside {}
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set on_m6 [expr {$m6 in [list [$via getTopLayer] [$via getBottomLayer]]}]
                } else {
                    set on_m6 [expr {[$shape getTechLayer] eq $m6}]
                }
                if {!$on_m6} continue
                foreach band $bands {
                    if {[$shape yMin] < [lindex $band 1] && [$shape yMax] > [lindex $band 0]} {
                        lappend inside [format "%s at y %.3f" [$net getName] [expr {double([$shape yMin]) / $dbu}]]
                    }
                }
            }
        }
    }
    judge [expr {[llength $bands] > 0 && $routed > 0 && [llength $inside] == 0}] m6_band_wires \
        "[llength $bands] bands, $routed routed nets, [llength $inside] shapes in the bands [lrange $inside 0 2]"
}

finish
