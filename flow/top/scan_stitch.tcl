set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster lugenda_tile]
set sync_first_stage {*u_sync_*stage1*}
set longest_chain 3000

# The RTL ties every scan_out port low. A port taken over by a chain leaves its tie and buffer without loads, and
# these are removed back to the first cell that still drives something else.
proc remove_unloaded {net} {
    if {[$net getBTermCount] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
            if {[$iterm isOutputSignal]} return
            lappend inputs $other
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

proc drive_port {name net} {
    set port [$::block findBTerm $name]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        remove_unloaded $tied
    }
    $port connect $net
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# TILE CHAINS
# The netlist already joins the tiles' chains from the scan_in ports, so each chain is followed from its port through
# the tiles it enters, and the last tile's output takes over the scan_out port of the same number.
set free_ports {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> port]} continue
    set net [port_net $bterm]
    set tiles {}
    while 1 {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] eq $tile_master && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
                set next [list [$iterm getInst] $chain]
            }
        }
        if {$next eq {}} break
        lassign $next tile chain
        lappend tiles [$tile getName]
        set net [output_net [$tile findITerm "scan_out\[$chain\]"] "[$tile getName]_scan_out\[$chain\]"]
    }
    if {[llength $tiles] == 0} {
        lappend free_ports $port
        continue
    }
    drive_port "scan_out\[$port\]" $net
    puts [format "scan chain %d: through %s" $port [join $tiles " and "]]
}

# TOP CHAINS
# The top's own flops share the ports that lead into no tile. Every chain runs east along the spine through every second
# flop and comes back west through the others, so that both of its ends sit at the west edge and no link is long.
set chains [llength $free_ports]
if {$chains == 0} {
    error "no scan port is left for the top's own flops"
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
    set members {}
    for {set index $chain} {$index < [llength $flops]} {incr index $chains} {
        lappend members [lindex $flops $index 0]
    }
    set outward {}
    set homeward {}
    foreach inst $members {
        if {[llength $outward] == [llength $homeward]} {
            lappend outward $inst
        } else {
            lappend homeward $inst
        }
    }
    set order [concat $outward [lreverse $homeward]]

    # A chain must not end on a synchronizer's first stage, whose output may be metastable after capture.
    if {[string match $sync_first_stage [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    if {[llength $order] > $longest_chain} {
        error "top chain $chain holds [llength $order] flops, more than $longest_chain"
    }

    set port [lindex $free_ports $chain]
    set net [port_net "scan_in\[$port\]"]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    }
    drive_port "scan_out\[$port\]" $net
    puts [format "scan chain %d: %d top flops, from %s to %s" $port [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# The tie that held SI low until now drives nothing any more.
set tie_net [$block findNet scan_tie_low]
if {[$tie_net getITermCount] > 1} {
    error "scan pins still tied low after stitching"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net
