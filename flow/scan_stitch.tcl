# CHAINS BY LOCATION
# The scan flops are split by x into as many equal chains as there are scan_in ports. Each chain climbs the western
# half of its stripe and comes down the eastern half, row band by row band and alternating in x, so that it starts
# and ends at the south edge, where its pins are.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band [expr {round(4.32 * $dbu)}]
set sync_first_stage {*u_sync_*stage1*}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

proc serpentine {flops band upward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
    }
    set order {}
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set eastward $upward
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A net that nothing reads any more goes, with the cells that drove only it, back to the tie cell.
proc remove_unread {net} {
    if {[$net getBTermCount] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set inputs {}
        set driving 0
        foreach other [$driver getITerms] {
            if {[$other getNet] eq "NULL"} continue
            if {[$other isInputSignal]} {
                lappend inputs [$other getNet]
            } elseif {[$other isOutputSignal]} {
                set driving 1
            }
        }
        if {!$driving} {
            odb::dbInst_destroy $driver
            foreach input $inputs {
                remove_unread $input
            }
        }
    }
    odb::dbNet_destroy $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
                      [serpentine [lrange $stripe $half end] $band 0]]
    set order [lmap flop $order { lindex $flop 0 }]

    # A chain must not end on a synchronizer's first stage, whose output may be metastable after capture, nor on a flop
    # that drives a port already. The nearest flop back that does neither moves to the end.
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        set inst [lindex $order $last]
        set net [[$inst findITerm QN] getNet]
        if {![string match $sync_first_stage [$inst getName]] && ($net eq "NULL" || [$net getBTermCount] == 0)} break
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        connect_pin [$inst findITerm SI] $net
        set net [output_net $inst]
    }

    # The RTL ties scan_out low. The port takes the last flop's output instead.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_unread $tied
    }
    $scan_out connect $net
    puts [format "scan chain %d: %d flops, from %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# The tie that held SI low until now drives nothing any more.
set tie [$block findInst scan_tie]
set tie_net [$block findNet scan_tie_low]
if {[$tie_net getITermCount] > 1} {
    error "scan pins still tied low after stitching"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net
