# The top routes signals up to M7, over the tiles on M7 and in the M6 bands that the tiles leave open. The clock
# trunks take M6 and M7, whose resistance is about half of M4's. On M4 and M5, trunks of 120 um between buffers came
# to 90 to 120 ps of transition on the global routes, over the clock limit of 75 ps.
set_routing_layers -signal M2-M7 -clock M6-M7

# The platform gives M8 and M9 no resistance, which stops the supply analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
