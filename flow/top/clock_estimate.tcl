set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set top_dir $flow_dir/top
set results $::env(RESULTS_DIR)
source $flow_dir/libraries.tcl
read_liberty $::env(TILE_LIB)

read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FILE)
source $flow_dir/parasitics.tcl
source $top_dir/layers.tcl

# CLOCK TREE
# The tree balances the tiles' clock pins against the top's registers by the insertion delay that the tiles' view
# gives, so the tiles' registers and the top's column registers tick together. It is built without regard to the data
# paths. Left to trade skew for slack, the builder clocked tiles late in favour of the paths into them, and the tile
# sums into the adder chain lost 70 ps and more.
clock_tree_synthesis -no_timing

# The builder moves each clock gate to its registers, which leaves the gates' enable nets long. Their slew is
# repaired as the clock tree stage will repair it, and the new buffers are legalized.
estimate_parasitics -placement
repair_design
detailed_placement
report_clock_latency -include_internal_latency -digits 1 > $results/3_6_clock_latency.rpt
write_def $results/3_6_clock_estimate.def
write_db $results/3_6_clock_estimate.odb
