set flow_dir [file dirname [file normalize [info script]]]
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set_thread_count $::env(THREADS)
set failures 0

proc judge {ok item text} {
    puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures > 0} {
        puts "FLAT TIMING FAIL: $::failures items ($::mode, $::corner)"
        exit 1
    }
    puts "FLAT TIMING PASS ($::mode, $::corner)"
    exit 0
}

# INPUTS
set missing {}
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        lappend missing "$name [expr {[info exists ::env($name)] ? $::env($name) : {(unset)}}]"
    }
}
set text [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlists and parasitics found"}]
judge [expr {[llength $missing] == 0 && $mode in {func shift} && $corner in {slow fast}}] inputs \
    "mode $mode, corner $corner, $text"
if {$failures > 0} {
    finish
}

# LIBRARIES
# One corner a session. The macros have typical views only.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*] 0]
    }
}
foreach macro {fakeram_256x128 fakeregfile_32x46} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# NETLISTS
# The tile's netlist defines the module that the top instantiates, so every tile is timed through its own cells.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lugenda_cst
set tile_cell [expr {[info exists ::env(TILE_CELL)] ? $::env(TILE_CELL) : "lugenda_tile"}]
set tiles [lsort [lmap cell [get_cells -filter "ref_name == $tile_cell" *] {get_full_name $cell}]]
set others [lmap cell [get_cells -filter "ref_name =~ lugenda_tile*" *] {
    if {[get_property $cell ref_name] eq $tile_cell} continue
    get_full_name $cell
}]
judge [expr {[llength $tiles] == 8 && [llength $others] == 0}] tiles \
    "[llength $tiles] instances of $tile_cell: $tiles[expr {[llength $others] ? ", and other tiles: $others" : ""}]"

# PARASITICS
if {[catch {
    read_spef $::env(TOP_SPEF)
    foreach tile $tiles {
        read_spef -path $tile $::env(TILE_SPEF)
    }
} message]} {
    judge 0 parasitics "not read: $message"
    finish
}

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, here over the tiles' registers too. The top's
# constraints name no macro, so the tiles' derate for the typical-only macro views is repeated here.
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$flow_dir/../constraints"}]
set sdc_name [expr {[info exists ::env(SDC_NAME)] ? $::env(SDC_NAME) : "lugenda_cst"}]
read_sdc $sdc_dir/$sdc_name.$mode.sdc
set_propagated_clock [all_clocks]
foreach macro {fakeram_256x128 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
# A load set after the parasitics is timed wrongly until they are read again.
read_spef $::env(TOP_SPEF)

# ANNOTATION
# Every loaded net needs parasitics. Tie cells have no timing arc, so their nets are left out.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set lines [split $annotation \n]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
set bare {}
set unread {}
foreach line [lrange $lines [expr {$first + 1}] end] {
    if {![string match " *" $line]} {
        break
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    set port [expr {$pin eq ""}]
    if {$port} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        lappend unread $name
        continue
    }
    if {!$port && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set others [lsearch -all -inline -not -exact [lmap one [get_pins -quiet -of_objects $net] {get_full_name $one}] \
        [get_full_name $pin]]
    if {$net ne "" && [llength $others] > 0} {
        lappend bare $name
    }
}
judge [expr {$first >= 0 && [llength $bare] == 0 && [llength $unread] == 0}] parasitics \
    "[llength $bare] loaded nets without parasitics, [llength $unread] drivers not found [lrange [concat $bare $unread] 0 2]"

# ENDPOINTS
# The top alone is judged by the sign-off command. Here every endpoint inside a tile must be timed as well.
with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints
}
set untimed [regexp -all -line {^\s+u_tile\d/} $unconstrained]
judge [expr {$untimed == 0}] tile_endpoints "$untimed endpoints inside the tiles unconstrained"

# SLACK
# Paths between registers and macros, across the tile boundary and inside the tiles. Paths from and to the top's ports
# are left to the sign-off command, because their budgets count from the mean clock arrival of the top's own
# registers, and this session counts the tiles' registers in that mean too.
proc port_path {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    expr {[get_property $start is_port] || [get_property $end is_port]}
}

set report [open $report_file w]
foreach {side check} {max setup min hold} {
    set worst ""
    set worst_inside ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        if {[port_path $path]} continue
        if {$worst eq ""} {
            set worst $path
        }
        if {$worst_inside eq "" && [string match u_tile* [get_full_name [get_property $path endpoint]]]} {
            set worst_inside $path
        }
    }
    set failing 0
    set inside 0
    set ports 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max -0.001] {
        if {[port_path $path]} {
            incr ports
        } else {
            incr failing
            incr inside [string match u_tile* [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        judge 0 $check "no path between registers found"
        continue
    }
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    judge [expr {$slack >= 0}] $check [format "worst %.1f ps at %s, %d endpoints failing (%d inside the tiles)" \
        $slack $endpoint $failing $inside]
    if {$worst_inside ne ""} {
        puts [format "NOTE %-22s worst inside the tiles %.1f ps at %s" $check [get_property $worst_inside slack] \
            [get_full_name [get_property $worst_inside endpoint]]]
    }
    puts [format "NOTE %-22s %d port paths failing, for the sign-off command to judge" $check $ports]
    puts $report [format "%s %s %s worst %.1f ps at %s from %s, failing %d, inside tiles %d, port paths failing %d" \
        $mode $corner $check $slack $endpoint [get_full_name [get_property $worst startpoint]] $failing $inside $ports]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $report_file
finish
