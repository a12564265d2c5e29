set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster lugenda_tile]
set columns 4
set tile_chains 4
set longest_chain 3000
# The tile's longest chain, as the tile's own stitching reports it
set tile_chain_length 2240

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# CHAINS AND THEIR TILES
# The netlist joins scan_in[4t+i] to chain i of u_tile{t} and that chain's tail to scan_out[4t+i]. The top's flops
# go between the port and the tile.
set chain_ends {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} continue
    set net [$bterm getNet]
    set entry {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] eq $tile_master} {
                lappend entry $iterm
            }
        }
    }
    set tile [expr {$port / $tile_chains}]
    set chain [expr {$port % $tile_chains}]
    if {[llength $entry] != 1 || [[lindex $entry 0] getInst] ne [$block findInst u_tile$tile] ||
        [[[lindex $entry 0] getMTerm] getName] ne "scan_in\[$chain\]"} {
        error "scan_in\[$port\] does not lead to scan_in\[$chain\] of u_tile$tile alone"
    }
    dict set chain_ends $port [list $net [lindex $entry 0]]
}
set ports [lsort -integer [dict keys $chain_ends]]
if {[llength $ports] != 2 * $columns * $tile_chains} {
    error "expected [expr {2 * $columns * $tile_chains}] scan ports, found [llength $ports]"
}

# SHARES OF THE TOP'S FLOPS
# The flops are cut by x into one group for each column, equal in count, and column k's group is dealt in turn to the
# eight chains of u_tile{k} and u_tile{k+4}. Each chain then runs east from the port through its share and ends at its
# tile, never far beyond it.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
set chain_flops {}
foreach port $ports {
    dict set chain_flops $port {}
}
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $flop_count / $columns}]
    set last [expr {($column + 1) * $flop_count / $columns - 1}]
    set column_ports {}
    foreach port $ports {
        if {($port / $tile_chains) % $columns == $column} {
            lappend column_ports $port
        }
    }
    set turn 0
    foreach flop [lrange $flops $first $last] {
        dict lappend chain_flops [lindex $column_ports [expr {$turn % [llength $column_ports]}]] [lindex $flop 0]
        incr turn
    }
}

# STITCHING
# The tile's chain follows the top's share, so the chain ends inside the tile, never on a synchronizer's first stage.
foreach port $ports {
    lassign [dict get $chain_ends $port] port_net tile_input
    set order [dict get $chain_flops $port]
    if {[llength $order] + $tile_chain_length > $longest_chain} {
        error "chain $port holds [llength $order] top flops, more than [expr {$longest_chain - $tile_chain_length}]"
    }
    set net $port_net
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    }
    $tile_input disconnect
    $tile_input connect $net
    set tile [$tile_input getInst]
    puts [format "scan chain %d: %d top flops, then %s/%s" $port [llength $order] [$tile getName] \
        [[$tile_input getMTerm] getName]]
}

# The tie that held SI low until now drives nothing any more.
set tie_net [$block findNet scan_tie_low]
if {[$tie_net getITermCount] > 1} {
    error "scan pins still tied low after stitching"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net
