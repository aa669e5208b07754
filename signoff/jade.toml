# Sign-off configuration of the level jade
include = "signoff/jade.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/jade.v"
def = "build/flow/jade_final.def"
gds = "build/flow/jade.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/jade_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jade_shift.sdc"]

# memories, with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"
