# OPTIONS OF THE ROUTER'S OWN
# The layout scripts keep to OpenROAD's commands and take the router's own options from these procedures.

# Bound on the skew of a clock tree, in the session's time unit. Without it the tree builder spends skew on timing.
proc tree_skew_options {skew} {
    return [list -max_skew $skew]
}

# Hold repair that pads only the endpoints under the margin. By default the router also pads endpoints that meet it.
proc hold_repair_options {} {
    return [list -hold_missed_only]
}

# Hold repair on a routed layout: repair on extracted parasitics, route and extract again, and undo a round that
# makes things worse. Only endpoints under the margin are padded, and nets within their limits are left alone.
proc repair_routed_hold {margin rules} {
    repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules] \
        -hold_args [list -hold_missed_only] -skip_design
}

# Router faults left in a routed layout: the design rule markers, written to report, and opens by metal alone.
# Returns {markers opens}.
proc routed_faults {report} {
    detailed_route -check_only -output_drc $report
    set file [open $report]
    set markers [regexp -all {violation type} [read $file]]
    close $file
    return [list $markers [check_wiring]]
}

# Repair on a routed layout for the ECO: hold to the margin at the ends that miss it, transition and capacitance
# limits, and setup, on extracted parasitics, routing and extracting again after each round.
proc repair_routed_eco {hold_margin rules} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -hold_args [list -hold_missed_only]
}
