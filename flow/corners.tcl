set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# SLOW AND FAST CORNERS
# From the clock tree on, setup is repaired at SS, 0.63 V, 100 C and hold at FF as well. The macros have typical views
# only and stand in both corners.
define_corners slow fast
foreach {corner code} {slow SS fast FF} {
    foreach flavour {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty -corner $corner \
                [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${code}_nldm_*.lib*] 0]
        }
    }
    foreach macro {fakeram_256x128 fakeregfile_32x46} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx* ICGx*}
