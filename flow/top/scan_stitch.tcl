set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster $tile_cell]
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
# go between the tile and scan_out, so that every tile pin keeps the driver that synthesis gave it.
set chain_ends {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> port]} continue
    set net [$bterm getNet]
    set tail {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] eq $tile_master} {
                lappend tail $iterm
            }
        }
    }
    set tile [expr {$port / $tile_chains}]
    set chain [expr {$port % $tile_chains}]
    if {[llength $tail] != 1 || [[lindex $tail 0] getInst] ne [$block findInst u_tile$tile] ||
        [[[lindex $tail 0] getMTerm] getName] ne "scan_out\[$chain\]"} {
        error "scan_out\[$port\] does not come from scan_out\[$chain\] of u_tile$tile alone"
    }
    dict set chain_ends $port [list $bterm $net]
}
set ports [lsort -integer [dict keys $chain_ends]]
if {[llength $ports] != 2 * $columns * $tile_chains} {
    error "expected [expr {2 * $columns * $tile_chains}] scan ports, found [llength $ports]"
}

# SHARES OF THE TOP'S FLOPS
# The flops are cut by x into one group for each column, equal in count, and column k's group is dealt in turn to the
# eight chains of u_tile{k} and u_tile{k+4}. Each chain then leaves its tile and runs west through its share to the
# port.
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
    foreach flop [lreverse [lrange $flops $first $last]] {
        dict lappend chain_flops [lindex $column_ports [expr {$turn % [llength $column_ports]}]] [lindex $flop 0]
        incr turn
    }
}

# STITCHING
# No chain may end on a synchronizer's first stage, so such a flop never stands last in its chain.
foreach port $ports {
    lassign [dict get $chain_ends $port] port_term net
    set order [dict get $chain_flops $port]
    if {[llength $order] + $tile_chain_length > $longest_chain} {
        error "chain $port holds [llength $order] top flops, more than [expr {$longest_chain - $tile_chain_length}]"
    }
    if {[llength $order] > 1 && [string match "u_sync_*.stage1*" [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    }
    # The port's net takes the port's name along, which the netlist writers give its wire.
    set tail_net [$port_term getNet]
    $port_term disconnect
    $tail_net rename "u_tile[expr {$port / $tile_chains}]_scan_out_[expr {$port % $tile_chains}]"
    $port_term connect $net
    $net rename [$port_term getName]
    puts [format "scan chain %d: u_tile%d/scan_out\[%d\], then %d top flops" $port [expr {$port / $tile_chains}] \
        [expr {$port % $tile_chains}] [llength $order]]
}

# The tie that held SI low until now drives nothing any more.
set tie_net [$block findNet scan_tie_low]
if {[$tie_net getITermCount] > 1} {
    error "scan pins still tied low after stitching"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net
