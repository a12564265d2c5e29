include = ["signoff/lugenda_tile_e2.limits.toml", "signoff/lugenda_tile_e2.sources.toml"]
design = "designs/lugenda_tile_e2.json"

[files]
synth = "build/lugenda_tile_e2/synth/lugenda_tile_e2.v"
def = "build/lugenda_tile_e2/eco/lugenda_tile_e2.def"
gds = "build/lugenda_tile_e2/final/lugenda_tile_e2.gds"

[[mode]]
name = "func"
sdc = ["constraints/lugenda_tile_e2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lugenda_tile_e2.shift.sdc"]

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
