# Every DFFHQN flop becomes its scan twin SDFH of the same drive and flavour, under the same name, group and place.
# The twin has QN only, like the plain flop. SE goes to scan_en at once, and SI to a tie cell until the chains are
# stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net
$tie_net setSigType SIGNAL

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set group [$inst getGroup]
    set placed [$inst isPlaced]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    if {$placed} {
        $scan_flop setOrient $orient
        $scan_flop setLocation $x $y
        $scan_flop setPlacementStatus PLACED
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}

set left [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name] && ![string match DHL* $name] && ![string match DLL* $name]} continue
    set name
}]
if {[llength $left]} {
    error "registers that the scan swap does not take: [lsort -unique $left]"
}
global_connect
puts "scan flops swapped: $swapped"
