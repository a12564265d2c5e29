include = ["signoff/lugenda_cst_e2.limits.toml", "signoff/lugenda_cst_e2.sources.toml"]
design = "designs/lugenda_cst_e2_swap_fix.json"

# The swap-arm fix of the 128-channel product (release 1.2): the patched copy of the sources as the design and bench,
# that copy resynthesized as the reference netlist, and the layout made by flow/top/swap_fix.tcl on the signed-off top,
# with the derivative's tile as signed off and the derivative's constraints.
[files]
synth = "build/lugenda_cst_e2_swap_fix/synth/lugenda_cst.v"
def = "build/lugenda_cst_e2_swap_fix/eco/lugenda_cst.def"
gds = "build/lugenda_cst_e2_swap_fix/eco/lugenda_cst.gds"

[[mode]]
name = "func"
sdc = ["constraints/lugenda_cst_e2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lugenda_cst_e2.shift.sdc"]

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

# The abstract is the copy that the top is routed against: the tile's own, with its M5 obstruction opened at each
# signal pin (flow/top/tile_abstract.py).
[[macro]]
name = "lugenda_tile_e2"
lef = "build/lugenda_cst_e2/tile/lugenda_tile_e2.lef"
gds = "build/lugenda_tile_e2/final/lugenda_tile_e2.gds"
lib = { slow = "build/lugenda_tile_e2/views/lugenda_tile_e2_slow.lib", typical = "build/lugenda_tile_e2/views/lugenda_tile_e2_typical.lib", fast = "build/lugenda_tile_e2/views/lugenda_tile_e2_fast.lib" }

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow, which stitches the top's own flops after the tile chains, ahead of their scan outputs; scan inputs and outputs matter only in the shift mode"

# Scan ports: 5% of the period in the functional mode, where they carry no data, and 30% of the shift period
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_pct = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 30.0]

# The functional budgets are held in the shift mode too

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.710]

[[timing.port]]
name = ["sample_*"]
modes = ["shift"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["epoch_*", "ctrl_clk_en"]
modes = ["shift"]
input_ns = [0.0, 0.445]

# The directed run of R8-1, shown to fail with the fix taken out of the patched copy
[[fault]]
patch = "tests/faults/swap_fix_reverted.patch"
fails = "bench"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave takes whole words only, so the two low address bits are ignored, as the interface specifies"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset from outside the block, synchronized by u_sync_core_reset"

[[crossing]]
scheme = "other"
from = ["s_axi_aresetn"]
reason = "the control reset from outside the block, synchronized by u_sync_ctrl_reset; it also forces the AXI4-Lite ready and valid outputs low at once, as AXI requires, which the bench checks (the dr10_axi_reset list of test=ctrl_reset+dr10_axi_reset)"

# ECO
# Clock trees, tiles, pins, ports and flops stay as they were signed off. The fix adds one gate with a new input in
# front of arm_write, which the logic item reports under that register's name, so the register is listed with the
# reason. Its name, master, place and clock are still held by the other items and by the disturbance check.
[frozen]
start = "build/lugenda_cst_e2/eco/lugenda_cst.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
except = ["u_axi_slave.arm_write"]
reason = "the swap-arm fix (R8-1) ANDs arm_write's next state with the complement of swap_pending in one new gate, swap_fix_arm_gate, on the new net swap_fix_arm_next; every other change may only be a buffer or a size on a data net"

# The ECO may add or resize 4% of the 9,929 instances of the signed-off top (taps and fill aside) and move 2%.
[[goal]]
figure = "eco_edits"
value = "cells_added + cells_resized"
max = 397

[[goal]]
figure = "eco_moves"
value = "cells_moved"
max = 198
