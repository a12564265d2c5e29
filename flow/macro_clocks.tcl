# MACRO CLOCKS
# The tree builder gives the macros short branches of their own, which clocked them 40 to 180 ps ahead of the
# registers. After the tree, each macro clock pin that leads its registers' mean arrival by more than the lead that
# hold at the macro inputs needs gets a chain of buffers at the pin, one buffer for every step of delay over it.

# The rising edge's arrival of a clock at a pin, midway between early and late, in ps
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising edge of $clock at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# Lead of a macro clock pin over its registers' mean arrival, in ps, from the means of both clocks
proc macro_clock_lead {iterm means} {
    set clock [expr {[[$iterm getMTerm] getName] eq "wclk" ? "clk_ctrl" : "clk_core"}]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [expr {[dict get $means $clock] - [rise_arrival $pin $clock]}]
}

proc mean_arrivals {} {
    return [dict create clk_core [mean_clock_arrival clk_core] clk_ctrl [mean_clock_arrival clk_ctrl]]
}

# With clocks propagated through the tree. Returns {pin lead buffers} for every macro clock pin.
proc pad_macro_clocks {lead} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set step 45.0
    set tolerance 15.0
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {clk rclk wclk} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }

    # Two rounds: the second adds to the chains what the first fell short by, as the real step varies with the wire
    set chains {}
    set serial 0
    for {set round 0} {$round < 2} {incr round} {
        set added 0
        set means [mean_arrivals]
        foreach iterm $pins {
            set excess [expr {[macro_clock_lead $iterm $means] - $lead}]
            if {$excess <= $tolerance} continue
            lassign [$iterm getAvgXY] found x y
            set count [expr {max(1, int($excess / $step))}]
            for {set index 0} {$index < $count} {incr index} {
                set name macro_clock_[incr serial]
                set buffer [odb::dbInst_create $block $buffer_master $name]
                set net [odb::dbNet_create $block $name]
                $net setSigType CLOCK
                [$buffer findITerm A] connect [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                [$buffer findITerm Y] connect $net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                dict incr chains $iterm
                incr added
            }
        }
        global_connect
        estimate_parasitics -placement
        if {$added == 0} break
    }

    set leads {}
    set means [mean_arrivals]
    foreach iterm $pins {
        set buffers [expr {[dict exists $chains $iterm] ? [dict get $chains $iterm] : 0}]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend leads [list $pin [macro_clock_lead $iterm $means] $buffers]
    }
    return $leads
}
