# MACRO CLOCK TREES
# The register tree is built with the macros' clock pins off it, because the tree builder gives macros short branches
# of their own at an arrival of its choosing. Each clock then gets a small tree of its own for its macro pins, rooted
# as early as the register tree allows, and every macro pin is padded back to the lead over the registers' mean
# arrival that hold at its inputs needs.

proc macro_clock_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc macro_clock_of {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "wclk" ? "clk_ctrl" : "clk_core"}]
}

# The rising edge's arrival of a clock at a pin in one corner, midway between early and late, in ps
proc corner_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising edge of $clock at $pin in the $corner corner"
    }
    return [expr {($early + $late) / 2}]
}

proc macro_clock_lead {iterm corner} {
    set clock [macro_clock_of $iterm]
    return [expr {[mean_clock_arrival $clock $corner] - [corner_arrival [macro_clock_name $iterm] $clock $corner]}]
}

# Takes every macro clock pin off its net. Returns {pin net} pairs.
proc detach_macro_clocks {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {clk rclk wclk} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lappend pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
    return $pins
}

# One root buffer on each net that the macro pins came from, beside the net's driver, and a tree from it. A net and a
# cell never share a name, which a Verilog reader refuses. The root is a small cell, because the control clock's source is a clock gate of the smallest size, and a larger load on it
# delays every control register.
proc build_macro_trees {pins} {
    set block [ord::get_db_block]
    set root_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set roots {}
    foreach entry $pins {
        lassign $entry iterm source
        set key [$source getName]
        if {![dict exists $roots $key]} {
            set index [dict size $roots]
            set buffer [odb::dbInst_create $block $root_master macro_clock_root_$index]
            set net [odb::dbNet_create $block macro_clock_root_net_$index]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            set place ""
            foreach driver [$source getITerms] {
                if {[$driver isOutputSignal]} {
                    set place [[$driver getInst] getLocation]
                }
            }
            if {$place eq ""} {
                set box [[lindex [[lindex [$source getBTerms] 0] getBPins] 0] getBBox]
                set place [list [$box xMin] [$box yMin]]
            }
            $buffer setLocation {*}$place
            $buffer setPlacementStatus PLACED
            dict set roots $key $net
        }
        $iterm connect [dict get $roots $key]
    }
    clock_tree_synthesis -clk_nets [lmap net [dict values $roots] { $net getName }]
}

# Pads every macro pin whose lead in the corner is over the target with buffers at the pin, in rounds, because a pad
# takes the pin's load off the net before it and so adds less than its own delay. A pad of the smallest size
# driving a macro pin took 35 ps at the fast corner, over half the lead. Returns the pads added.
proc pad_macro_leads {pins lead corner tolerance} {
    set block [ord::get_db_block]
    set pad_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
    set step 15.0
    set pads 0
    for {set round 0} {$round < 4} {incr round} {
        set added 0
        foreach entry $pins {
            set iterm [lindex $entry 0]
            set excess [expr {[macro_clock_lead $iterm $corner] - $lead}]
            if {$excess <= $tolerance} continue
            lassign [$iterm getAvgXY] found x y
            for {set index 0} {$index < max(1, int($excess / $step))} {incr index} {
                incr pads
                set buffer [odb::dbInst_create $block $pad_master macro_clock_pad_$pads]
                set net [odb::dbNet_create $block macro_clock_pad_net_$pads]
                $net setSigType CLOCK
                [$buffer findITerm A] connect [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                [$buffer findITerm Y] connect $net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                incr added
            }
        }
        estimate_parasitics -placement
        if {$added == 0} break
    }
    global_connect
    return $pads
}
