set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(TILE_LEF)]} {
    read_lef $::env(TILE_LEF)
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# NAMES
# Verilator refuses an instance that has the name of a net. Such an instance gets a suffix, which the flush does not
# see. The names themselves are judged by the sign-off command's own netlist simulation.
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
    }
}

# NETLIST
# Cells without a signal pin (taps, end caps, fill) have no model and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
