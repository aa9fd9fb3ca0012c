include = "signoff/rorqual_swi.limits.toml"
design = "designs/rorqual_swi.json"
patience = 4

[files]
synth = "build/rorqual_swi/synth/rorqual_swi.v"
def = "build/rorqual_swi/final/rorqual_swi.def"
gds = "build/rorqual_swi/final/rorqual_swi.gds"

[[mode]]
name = "func"
sdc = ["constraints/rorqual_swi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rorqual_swi.shift.sdc"]

# Plane ring
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Output row buffers
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Counter store inside each lane
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Hardened lane partition
[[macro]]
name = "swi_lane"
lef = "build/swi_lane/views/swi_lane.lef"
gds = "build/swi_lane/final/swi_lane.gds"
lib = { slow = "build/swi_lane/views/swi_lane_ss.lib", typical = "build/swi_lane/views/swi_lane_tt.lib", fast = "build/swi_lane/views/swi_lane_ff.lib" }

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the layout flow; the RTL ties scan_out low"
