set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set constraints $::env(SDC_FILE)
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells at the slow corner in three flavours. The first file sets the units, so the macros' views, which count
# in ns and pF, come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
    }
}
set macros {fakeram_256x128 fakeregfile_32x46}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach block_lib $::env(BLOCK_LIBS) {
        read_liberty $block_lib
    }
}

# Small cells crowd the pins. Scan flops come in after the floorplan by a swap, so synthesis uses neither them nor the
# flops, latches and asynchronous flop that have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*}

# SOURCES
set rtl_options [list -top $design]
foreach macro $macros {
    lappend rtl_options -blackbox $macro
}
if {[info exists ::env(BLACK_BOXES)]} {
    foreach module $::env(BLACK_BOXES) {
        lappend rtl_options -blackbox $module
    }
}
if {[info exists ::env(PARAMETERS)]} {
    foreach parameter $::env(PARAMETERS) {
        lappend rtl_options -parameter $parameter
    }
}
if {[info exists ::env(DEFINES)]} {
    foreach define $::env(DEFINES) {
        lappend rtl_options -define $define
    }
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# REGISTERS
# Every register of the RTL stays under its own name and polarity, constant and equal ones included, so that the
# register check of sign-off and the equivalence checker can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $constraints

# Integrated clock gates stay as instantiated, including those whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set_dont_touch $clock_gates

# SYNTHESIS
synthesize -stages $results/stages
report_results > $results/synth_results.rpt
report_cell_usage -flat > $results/synth_cells.rpt
report_checks -path_count 20 > $results/synth_paths.rpt
write_netlist $results/$design.v
