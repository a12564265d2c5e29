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
