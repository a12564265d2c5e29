# TREE REPORTS
# Clock arrivals of the top's registers and of the tiles' clock pins, and the slack of the paths across the tile pins.

# The tile view's clock insertion in ps for a sharp edge: {min_clock_tree_path max_clock_tree_path}
proc tile_insertion {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set scale [expr {[regexp {time_unit\s*:\s*"1ps"} $text] ? 1.0 : 1000.0}]
    set insertion {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type\\s*:\\s*$type\\s*;\[^\}\]*?values\\s*\\(\\s*\"(\[^\"\]+)\"" $text -> values]} {
            error "$lib_file gives no $type"
        }
        lappend insertion [expr {$scale * [lindex [split [string map {" " ""} $values] ,] 0]}]
    }
    return $insertion
}

# The rising edge's arrival of a clock at a pin in one corner, midway between early and late, in ps
proc rise_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

proc arrival_summary {times} {
    if {![llength $times]} {
        return [list 0 0.0 0.0 0.0]
    }
    set sorted [lsort -real $times]
    list [llength $sorted] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] \
        [lindex $sorted end]
}

# Registers whose data comes from or goes to a port, as sign-off holds them to the mean arrival
proc port_registers {} {
    set inputs [lmap port [all_inputs -no_clocks] { if {[get_name $port] eq "clk"} continue; set port }]
    set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                   [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set names {}
    foreach cell $cells {
        if {[string match SDF* [get_property $cell ref_name]]} {
            dict set names [get_full_name $cell] 1
        }
    }
    return [dict keys $names]
}

# Writes, for each corner and clock, the arrivals at the top's registers and at those of the port paths, and for
# each tile its clock pin and the window of its own registers that the view's insertion gives.
proc report_clock_tree {file insertions} {
    set port_cells [port_registers]
    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $::tile_cell" *] { get_full_name $cell }]]
    set report [open $file w]
    foreach corner {slow fast} {
        puts $report "$corner corner, ps                     count    min   mean    max  port worst off mean"
        set means {}
        foreach clock {clk_core clk_ctrl} {
            set times {}
            set port_times {}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                set cell [get_cells -of_objects $pin]
                if {![string match SDF* [get_property $cell ref_name]]} continue
                set time [rise_arrival [get_full_name $pin] $clock $corner]
                if {$time eq ""} continue
                lappend times $time
                if {[get_full_name $cell] in $port_cells} {
                    lappend port_times $time
                }
            }
            lassign [arrival_summary $times] count low mean high
            dict set means $clock $mean
            set port_off 0.0
            foreach time $port_times {
                set port_off [expr {max($port_off, abs($time - $mean))}]
            }
            puts $report [format "  registers %-9s              %6d %6.1f %6.1f %6.1f  %4d %6.1f" $clock $count $low $mean \
                $high [llength $port_times] $port_off]
        }
        lassign [dict get $insertions $corner] early late
        puts $report [format "  tiles: clock pin, pin + insertion %.1f to %.1f, late end against the core mean" $early $late]
        foreach tile $tiles {
            set pin_time [rise_arrival $tile/clk clk_core $corner]
            puts $report [format "    %-8s %6.1f  %6.1f to %6.1f  %+6.1f" $tile $pin_time [expr {$pin_time + $early}] \
                [expr {$pin_time + $late}] [expr {$pin_time + $late - [dict get $means clk_core]}]]
        }
    }
    close $report
}

# Worst setup and hold slack of the paths into and out of the tiles, by corner
proc report_tile_paths {file} {
    set tiles [get_cells -filter "ref_name == $::tile_cell" *]
    set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
    set report [open $file w]
    foreach corner {slow fast} {
        foreach delay {max min} {
            foreach {direction options} [list "into tiles" [list -to $tile_inputs] "out of tiles" [list -from $tiles]] {
                set paths [find_timing_paths -path_delay $delay -scenes $corner {*}$options -group_path_count 1 \
                               -endpoint_path_count 1]
                set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
                puts $report [format "%-5s %-5s %-13s worst %s ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
                    $direction $slack]
            }
        }
    }
    close $report
}
