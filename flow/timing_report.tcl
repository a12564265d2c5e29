# TIMING REPORTS
# Slack by clock and corner, hold endpoints near the ECO's margins, and the clock arrivals of the register groups that
# the plan balances.

# {count worst total} of the endpoints of one check in one corner
proc endpoint_slacks {delay corner {group ""}} {
    set options [list -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
                     -slack_max 1e6]
    if {$group ne ""} {
        lappend options -path_group $group
    }
    set slacks {}
    foreach path [find_timing_paths {*}$options] {
        lappend slacks [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $slacks
}

proc summarize_slacks {slacks} {
    set worst ""
    set total 0.0
    foreach entry $slacks {
        set slack [lindex $entry 1]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total]
}

# Setup by clock at the slow corner, hold at both, and the endpoints under the ECO's hold margins at the fast corner.
# The context write-back endpoints are the D pins of the context banks.
proc report_stage_timing {prefix} {
    set file [open $prefix.slack.rpt w]
    foreach clock {clk_core clk_ctrl} {
        lassign [summarize_slacks [endpoint_slacks max slow $clock]] worst total
        puts $file [format "setup slow %-9s WNS %7.1f ps  TNS %9.1f ps" $clock $worst $total]
    }
    foreach corner {slow fast} {
        set slacks [endpoint_slacks min $corner]
        lassign [summarize_slacks $slacks] worst total
        puts $file [format "hold  %-4s           WNS %7.1f ps  TNS %9.1f ps" $corner $worst $total]
        if {$corner ne "fast"} continue
        foreach margin {16 10} {
            set under 0
            set write_back 0
            foreach entry $slacks {
                lassign $entry endpoint slack
                if {$slack >= $margin} continue
                incr under
                if {[regexp {u_context\.g_bank\[\d+\]\.bank\[\d+\]\S*/D$} $endpoint]} {
                    incr write_back
                }
            }
            puts $file [format "hold  fast endpoints under %2d ps: %5d, context write-back %5d" $margin $under \
                $write_back]
        }
    }
    close $file
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $prefix.setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $prefix.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $prefix.limits.rpt
}

proc register_arrivals {pins clock corner} {
    set times {}
    foreach pin $pins {
        if {![catch {corner_arrival [get_full_name $pin] $clock $corner} time]} {
            lappend times $time
        }
    }
    return $times
}

proc describe_arrivals {times} {
    if {![llength $times]} {
        return "none"
    }
    set sorted [lsort -real $times]
    return [format "%5d  min %6.1f  mean %6.1f  max %6.1f" [llength $times] [lindex $sorted 0] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]]
}

proc clock_pins_of {cells} {
    set pins {}
    foreach cell $cells {
        if {![string match SDF* [get_property $cell ref_name]]} continue
        lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
    return $pins
}

# Clock arrivals (ps) of the registers of each clock, the context banks and the registers that write them back, the
# registers at the ports, and the leads of the macro clock pins over their registers' mean arrival
proc report_clock_groups {file macro_pins} {
    set banks [get_cells -hierarchical -filter "ref_name =~ SDF*" *u_context.g_bank*.bank*]
    set write_back [get_fanin -to [get_pins -of_objects $banks -filter "name == D"] -startpoints_only -only_cells]
    set inputs [get_ports {rst_core_n rst_ctrl_n ctrl_clk_en epoch_swap cbus_valid cbus_write cbus_addr* cbus_wdata*}]
    set outputs [get_ports {tsum_* cbus_resp_*}]
    set groups [list \
        "context banks" [clock_pins_of $banks] \
        "context write-back" [clock_pins_of $write_back] \
        "input registers" [clock_pins_of [get_fanout -from $inputs -endpoints_only -only_cells]] \
        "output registers" [clock_pins_of [get_fanin -to $outputs -startpoints_only -only_cells]] \
        "scan chain ends" [clock_pins_of [concat [get_fanout -from [get_ports scan_in*] -endpoints_only -only_cells] \
                                                 [get_fanin -to [get_ports scan_out*] -startpoints_only -only_cells]]]]
    set report [open $file w]
    foreach corner {slow fast} {
        puts $report "$corner corner"
        foreach clock {clk_core clk_ctrl} {
            set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
            puts $report [format "  %-20s %-8s %s" "registers" $clock \
                [describe_arrivals [register_arrivals $pins $clock $corner]]]
            foreach {name pins} $groups {
                set times [register_arrivals $pins $clock $corner]
                if {[llength $times]} {
                    puts $report [format "  %-20s %-8s %s" $name $clock [describe_arrivals $times]]
                }
            }
        }
    }
    puts $report "macro clock leads (ps)   slow     fast"
    foreach entry $macro_pins {
        set iterm [lindex $entry 0]
        puts $report [format "  %-48s %6.1f %6.1f" [macro_clock_name $iterm] [macro_clock_lead $iterm slow] \
            [macro_clock_lead $iterm fast]]
    }
    close $report
}

# Signal nets whose worst transition in the corner lies above low and at most high. The design's limit is lowered
# to low for the count, so this ends a session's timing.
proc count_slew_band {low high corner} {
    set_max_transition $low [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators -scenes $corner -digits 1 }
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin slew]} continue
        if {$slew > $high} continue
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net eq "" || [[[ord::get_db_block] findNet [get_full_name $net]] getSigType] ne "SIGNAL"} continue
        dict set nets [get_full_name $net] 1
    }
    return [dict size $nets]
}

# Instances that an ECO may add to or resize: all but taps, fill and decap cells
proc count_logic_instances {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        incr count
    }
    return $count
}
