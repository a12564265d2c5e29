kind = "block"
kit = "asap7"
cells = 58000

# Closed from the start with the revised aging guidance: 10 ps of hold uncertainty and a 100 ps transition limit
[timing]
max_slew_ns = 0.100

[[timing.clock]]
name = ["clk_ctrl"]
modes = ["func"]
period_ns = 1.776
uncertainty_ns = [0.010, 0.053]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_32x46 = 0.6

# Outline at 50% utilization: standard cells about 4,300 um2 (the three-engine tile's 6,002 um2 scaled by the
# synthesis counts at two and three engines, with room for the larger hold repair) and macros 6,231 um2, over 0.50
[[goal]]
figure = "die_area_um2"
max = 21300
