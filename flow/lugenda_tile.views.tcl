set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# ONE CORNER
# Each view is written in a session of its own, because with several corners loaded every view gets the slow
# corner's clock-to-output. The macros have typical views only and stand in all three.
set corner_code [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_code}_nldm_*.lib*] 0]
    }
}
foreach macro {fakeram_256x128 fakeregfile_32x46} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# TIMING
# The routed tile with its extracted parasitics, timed as after a tree. The constraints are a copy without the driving
# cell of the inputs, which the model would otherwise count into every arc. Scan enable stays free, so that the model
# keeps its arcs for the top's shift mode. The parasitics come before the constraints, so that the registers' mean
# arrival, to which the port budgets refer, counts the wires.
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set cell [[ord::get_db_block] getName]
set model $results/${cell}_$corner.lib
write_timing_model -library_name ${cell}_$corner -cell_name $cell $model.new
set file [open $model.new]
set text [read $file]
close $file
set file [open $model w]
puts $file "/* From the routed tile with extracted parasitics, at the $corner corner. The SRAM macros are timed by their"
puts $file "   typical views at every corner. */"
puts -nonewline $file $text
close $file
file delete $model.new

# ABSTRACT
# Written with the slow view. Every layer that the tile uses is closed over the whole tile, but for the M6 bands that
# the top routes in. The bands are the tile's own routing obstructions on M6, so the M6 obstruction of the abstract
# is what lies between them.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    set open_rects {}
    set bottom [$die yMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band low high
        if {$low > $bottom} {
            lappend open_rects [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
                [expr {double($bottom) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($low) / $dbu}]]
        }
        set bottom $high
    }
    if {$bottom < [$die yMax]} {
        lappend open_rects [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
            [expr {double($bottom) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }

    set abstract $results/$cell.lef
    write_abstract_lef -bloat_occupied_layers $abstract.new
    set file [open $abstract.new]
    set lines [split [read $file] \n]
    close $file
    set file [open $abstract w]
    puts $file "# From the routed tile: pins, supply pins on M6, obstructions, and the top's M6 bands open."
    set in_obstructions 0
    set replaced 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[string trim $line] eq "OBS"} {
            set in_obstructions 1
        }
        puts $file $line
        if {$in_obstructions && [string trim $line] eq "LAYER M6 ;"} {
            foreach rect $open_rects {
                puts $file $rect
            }
            while {[string match "*RECT*" [lindex $lines [expr {$index + 1}]]]} {
                incr index
            }
            set replaced 1
        }
    }
    close $file
    file delete $abstract.new
    if {!$replaced} {
        error "the abstract has no M6 obstruction to open the bands in"
    }
    puts "abstract: [llength $bands] M6 bands open, [llength $open_rects] obstructions between them"
}
