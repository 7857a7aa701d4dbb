include = "signoff/vanth_stb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vanth_stb.v"
def = "build/final/vanth_stb.def"
gds = "build/final/vanth_stb.gds"

[[mode]]
name = "func"
sdc = ["constraints/vanth_stb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vanth_stb_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"
