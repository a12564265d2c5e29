set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# SLOW CORNER
# Standard cells in three flavours at SS, 0.63 V, 100 C. The macros have typical views only.
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
    }
}
foreach macro {fakeram_256x128 fakeregfile_32x46} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Small cells crowd the pins, and the flops, latches and gates below have no scan twin or must not be added by repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICGx*}
