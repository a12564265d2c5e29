set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# ONE CORNER
# The top's hand-off views, each in a session of its own, because with several corners loaded every view gets the
# slow corner's clock-to-output. The tiles are timed by their own view of the same corner.
set corner_code [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_code}_nldm_*.lib*] 0]
    }
}
read_liberty $::env(TILE_LIB)

# TIMING
# The routed top with its extracted parasitics, timed as after a tree, from a copy of the constraints without the
# inputs' driving cell, which the model would otherwise count into every arc. Scan enable stays free, so that the
# model keeps the arcs of the shift mode. The parasitics come before the constraints, so that the registers' mean
# arrival, to which the port budgets refer, counts the wires.
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set model $results/lugenda_cst_$corner.lib
write_timing_model -library_name lugenda_cst_$corner -cell_name lugenda_cst $model.new
set file [open $model.new]
set text [read $file]
close $file
set file [open $model w]
puts $file "/* From the routed top with extracted parasitics and the tiles' views, at the $corner corner. */"
puts -nonewline $file $text
close $file
file delete $model.new

# ABSTRACT
# Written with the slow view: pins, the supply pins and an obstruction over every layer that the top uses.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/lugenda_cst.lef
}
