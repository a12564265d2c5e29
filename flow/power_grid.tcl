add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on every row, M5 and M6 straps on one period, and the M6 straps are the tile's supply pins.
set strap_period 5.4
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The M5 strap pairs (0.312 um) are shifted, on M5 tracks, as far as they can be from the macros' sides, where a
# strap that half covers the macro gets no via to its rails.
set macro_sides {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_sides [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    }
}
set m5_offset 0.300
set best_clearance -1.0
for {set offset 0.012} {$offset < $strap_period} {set offset [expr {$offset + 0.048}]} {
    set clearance $strap_period
    foreach side $macro_sides {
        set phase [expr {fmod($side - $offset + 10 * $strap_period, $strap_period)}]
        set distance [expr {$phase <= 0.312 ? 0.0 : min($phase - 0.312, $strap_period - $phase)}]
        set clearance [expr {min($clearance, $distance)}]
    }
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set m5_offset $offset
    }
}
puts [format "M5 strap offset %.3f um, %.3f um clear of every macro side" $m5_offset $best_clearance]

# RAIL ENDS BESIDE MACROS
# Rows stop at a macro's halo. Where the nearest strap inside the rows lies far from that end, the cells at the end
# draw their current along the thin rails alone, and a cluster of clock buffers there broke the tile's IR drop limit.
# An end fed from one side is as long as a span of twice its length, so an end more than a quarter period from a
# strap gets a strap pair of its own just inside the rows. Strap centres lie on M5 tracks.
set strap_reach 1.35
set pair_step 0.192
set track_start 0.012
set track_pitch 0.048
set strap_half 0.06
set die_left [expr {double([[$block getDieArea] xMin]) / $dbu}]
set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    if {$left > $die_left + 0.5} {
        lappend row_ends [list west [format %.3f $left]]
    }
    if {$right < $die_right - 0.5} {
        lappend row_ends [list east [format %.3f $right]]
    }
}
set end_offsets {}
foreach end [lsort -unique $row_ends] {
    lassign $end side edge
    set nearest $strap_period
    for {set centre $m5_offset} {$centre < $die_right} {set centre [expr {$centre + $strap_period}]} {
        foreach strap [list $centre [expr {$centre + $pair_step}]] {
            if {$side eq "west" && $strap - $strap_half >= $edge} {
                set nearest [expr {min($nearest, $strap - $edge)}]
            } elseif {$side eq "east" && $strap + $strap_half <= $edge} {
                set nearest [expr {min($nearest, $edge - $strap)}]
            }
        }
    }
    if {$nearest <= $strap_reach} {
        continue
    }
    if {$side eq "west"} {
        set first [expr {$track_start + $track_pitch * ceil(($edge + 0.2 - $track_start) / $track_pitch)}]
    } else {
        set first [expr {$track_start + $track_pitch * floor(($edge - 0.2 - $pair_step - $track_start) / $track_pitch)}]
    }
    lappend end_offsets [format %.3f $first]
    puts [format "rail end %s at %.3f um: nearest strap %.3f um away, strap pair added at %.3f um" $side $edge \
        $nearest $first]
}

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_period -offset $m5_offset
foreach offset [lsort -unique $end_offsets] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_period -offset $offset \
        -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_period -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# TOP-LEVEL M6 BANDS
# The top routes its own wires over the tile in horizontal M6 bands, a third of each strap period between two strap
# pairs, so the tile keeps them free of its wiring by routing blockages. The bands cover whole M6 tracks, rounded up,
# because the last period at the north edge has no room for a band and the bands must still make a third.
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set track_pitch 0.064
set track_offset 0.016
set band_height [expr {$strap_period / 3}]
set band_start [expr {0.513 + 0.672 + ($strap_period - 0.672 - $band_height) / 2}]
set band_total 0.0
for {set bottom $band_start} {$bottom + $band_height <= [$die yMax] / double($dbu)} {set bottom [expr {$bottom + $strap_period}]} {
    set low [expr {$track_offset + $track_pitch * ceil(($bottom - $track_offset) / $track_pitch) - $track_pitch / 2}]
    set high [expr {$low + $track_pitch * ceil($band_height / $track_pitch)}]
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {round($low * $dbu)}] [$die xMax] [expr {round($high * $dbu)}]
    set band_total [expr {$band_total + $high - $low}]
}
puts [format "M6 bands kept free: %.2f um of %.2f um (%.1f%%)" $band_total [expr {[$die dy] / double($dbu)}] \
    [expr {100 * $band_total * $dbu / [$die dy]}]]
