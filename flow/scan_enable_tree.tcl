# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate. Its loads are split by place, each time across the longer side of
# their box, into clusters of at most leaf_fanout, and each cluster gets a buffer at its centre. The buffers' inputs are
# clustered again in groups of at most branch_fanout, until the port's buffer drives few enough of them itself.
set block [ord::get_db_block]
set tree_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set leaf_fanout 24
set branch_fanout 8

# Behind the port's own buffer, if it has one
set source [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$source getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
        set source [[$port_buffer findITerm Y] getNet]
    }
}

proc split_by_place {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_place [lrange $sorted $half end] $limit]]
}

# Buffers and inverter pairs that placement put on the enable go first, so that the tree starts from the loads
proc enable_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            lappend loads {*}[enable_loads $output [expr {[string match *INV* $master] ? !$inverted : $inverted}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {$inverted} {
            error "[$inst getName] ($master) takes the scan enable inverted"
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set loads {}
foreach iterm [enable_loads $source] {
    if {[$iterm getNet] ne $source} {
        $iterm connect $source
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y]
}

set level 0
set fanout $leaf_fanout
set buffers 0
while {[llength $loads] > $branch_fanout} {
    set next {}
    set index 0
    foreach cluster [split_by_place $loads $fanout] {
        set name scan_en_tree_${level}_$index
        set net [odb::dbNet_create $block scan_en_branch_${level}_$index]
        $net setSigType SIGNAL
        set buffer [odb::dbInst_create $block $tree_buffer $name]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach load $cluster {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
            set x [expr {$x + [lindex $load 1]}]
            set y [expr {$y + [lindex $load 2]}]
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan enable tree level $level: $index buffers"
    incr buffers $index
    set loads $next
    set fanout $branch_fanout
    incr level
}
global_connect
puts "scan enable tree: $buffers buffers on $level levels"
