kind = "block"
kit = "asap7"
cells = 24000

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

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.710]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["epoch_*", "ctrl_clk_en"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_output_msps"
min = 140.625

# Outline from the tile's: four tiles of at most 21,300 um2 at about 2:1, three 12 um channels and two 10.4 um port
# strips across, two tile rows and a 12 um spine high
[[goal]]
figure = "die_area_um2"
max = 201000
