include = "signoff/lugenda_tile.limits.toml"
design = "designs/lugenda_tile.json"

[files]
synth = "build/lugenda_tile/synth/lugenda_tile.v"
def = "build/lugenda_tile/route/lugenda_tile.def"
gds = "build/lugenda_tile/final/lugenda_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/lugenda_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lugenda_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow"
