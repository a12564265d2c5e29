# SUPPLY CHECK
# Every cell's supply pins are on VDD or VSS, and every shape of both nets reaches the grid.
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net does not reach every shape of the grid"
    }
}
