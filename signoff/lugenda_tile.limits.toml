kind = "block"
kit = "asap7"
cells = 58000

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = ["clk_ctrl"]
modes = ["func"]
period_ns = 1.776
uncertainty_ns = [0.005, 0.053]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.005, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_32x46 = 0.6

# Outline at 50% utilization: standard cells 6,002 um2 and macros 9,346 um2 at the RTL freeze, over 0.50
[[goal]]
figure = "die_area_um2"
max = 30700
