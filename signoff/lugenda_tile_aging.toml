include = ["signoff/lugenda_tile.limits.toml", "signoff/lugenda_tile.sources.toml"]
design = "designs/lugenda_tile.json"

# The revision for the revised aging guidance: the signed-off tile repaired for 10 ps of hold uncertainty and a
# 100 ps transition limit by flow/lugenda_tile.aging.tcl, with the same limits.
[files]
synth = "build/lugenda_tile/synth/lugenda_tile.v"
def = "build/lugenda_tile/aging/lugenda_tile.def"
gds = "build/lugenda_tile/aging/lugenda_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/aging/lugenda_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aging/lugenda_tile.shift.sdc"]

# The macros' power counts once, from [power.macro_mw]: the views are run-time copies of the kit's without
# internal power and leakage (flow/macro_power_views.py).
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib = { slow = "build/views/fakeram_256x128.lib", typical = "build/views/fakeram_256x128.lib", fast = "build/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]
lib = { slow = "build/views/fakeregfile_32x46.lib", typical = "build/views/fakeregfile_32x46.lib", fast = "build/views/fakeregfile_32x46.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow"

# Port budgets of the tile, derived from the top floorplan (doc/constraints.rst)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["rst_core_n", "ctrl_clk_en", "epoch_swap", "rst_ctrl_n", "cbus_valid", "cbus_write", "cbus_addr*", "cbus_wdata*"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["cbus_resp_*"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["tsum_*"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in*", "scan_en"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 30.0]

# ECO
# Clock trees, macros, pins, ports and flops stay as they were signed off; only sizes and buffers may change.
[frozen]
start = "build/lugenda_tile/eco/lugenda_tile.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "the ECO may only add buffers and resize cells on data nets of the signed-off tile"

# The ECO may add or resize 4% of the 37,369 instances of the signed-off tile (taps and fill aside) and move 2%.
[[goal]]
figure = "eco_edits"
value = "cells_added + cells_resized"
max = 1494

[[goal]]
figure = "eco_moves"
value = "cells_moved"
max = 747
