set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(LAYOUT_DEF)

# The supply grid, taps and rows would hide the cells in the spine, which show only at a fine resolution.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Physical/*" "Blockages/Placement" "Rows/*"} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list "Misc/Scale bar" true]

# A close picture shows the cells of an area with their names, without wires.
if {[info exists ::env(AREA)]} {
    lappend options -display_option [list "Nets/Signal" false] -display_option [list "Nets/Clock" false]
    save_image -resolution 0.004 -area $::env(AREA) {*}$options $::env(IMAGE)
} else {
    save_image -resolution 0.125 {*}$options $::env(IMAGE)
}
