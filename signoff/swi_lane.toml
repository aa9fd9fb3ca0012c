include = "signoff/swi_lane.limits.toml"
design = "designs/swi_lane.json"

[files]
synth = "build/swi_lane/synth/swi_lane.v"
def = "build/swi_lane/final/swi_lane.def"
gds = "build/swi_lane/final/swi_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/swi_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swi_lane.shift.sdc"]

# Counter store
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL ties scan_out low"
