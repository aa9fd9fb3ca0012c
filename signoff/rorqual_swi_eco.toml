# Stall counter ECO of release 1.2 on release 1.1's routed top
include = ["signoff/rorqual_swi.limits.toml", "signoff/rorqual_swi_eco.frozen.toml"]
design = "designs/rorqual_swi_eco.json"
patience = 4

[files]
synth = "build/eco/rorqual_swi/synth/rorqual_swi.v"
def = "build/eco/rorqual_swi/final/rorqual_swi.def"
gds = "build/eco/rorqual_swi/final/rorqual_swi.gds"

# Release 1.1's routed top, which the ECO changes
[frozen]
start = "build/rorqual_swi/final/rorqual_swi.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/rorqual_swi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rorqual_swi.shift.sdc"]

# CFG_CLK carries scan_clk in shift mode and is held to the scan clock's limits
[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# Plane ring
[[macro]]
name = "fakeram7_256x256"
model = ["build/eco/src/tb/models/fakeram7_256x256.sv"]

# Output row buffers
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv"]

# Counter store inside each lane
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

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

# Address and data bits that the register map ignores
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "only aligned 32-bit accesses are defined, and no register has bits above 17"

# Response codes use only OKAY and SLVERR
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only"

# Lockup latch between the gather's chain and the CFG_CLK registers' chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the layout's scan stitching joins the two clock domains of one chain through a negative-level lockup latch"

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2", "u_regs.u_core_rst_sync.stage1", "u_regs.u_core_rst_sync.stage2", "u_cfg_rst_sync.stage1", "u_cfg_rst_sync.stage2"]
reason = "asynchronous assertion, release through the two-flop reset synchronizers"

# Resets into the lanes
[[crossing]]
scheme = "other"
from = ["srx_rst_n", "u_link.gen_lane[*].core_rst_q"]
to = ["u_lane*.srx_rst_n", "u_lane*.core_rst_n"]
reason = "each lane releases both resets through its own two-flop synchronizers, which the lane's sign-off checks as reset crossings"

# Scan chains through the lanes
[[crossing]]
scheme = "other"
from = ["scan_in", "u_lane*.scan_out"]
to = ["u_lane*.scan_in", "scan_out"]
reason = "the chains carry data only in shift mode, where scan_clk clocks every register of the chain"

# Clock gate edges, seen by probes bound to the gate cells
[[extra_bench]]
top = "rorqual_swi_tb"
files = ["build/eco/src/tb/models/fakeram_256x128.sv", "build/eco/src/tb/models/fakeram7_256x256.sv", "build/eco/src/tb/models/fakeram7_64x256.sv", "build/eco/src/tb/rorqual_swi_tb.sv", "build/eco/src/tb/swi_gate_probe.sv"]
plusargs = ["+test=gates"]
timescale = "1ns/1ps"

# STALL_COUNT runs of the patched bench, beside the release's 12 runs of the
# design description, which is all that a description may list
[[extra_bench]]
top = "rorqual_swi_tb"
files = ["build/eco/src/tb/models/fakeram_256x128.sv", "build/eco/src/tb/models/fakeram7_256x256.sv", "build/eco/src/tb/models/fakeram7_64x256.sv", "build/eco/src/tb/rorqual_swi_tb.sv"]
plusargs = ["+test=stall_count"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "rorqual_swi_tb"
files = ["build/eco/src/tb/models/fakeram_256x128.sv", "build/eco/src/tb/models/fakeram7_256x256.sv", "build/eco/src/tb/models/fakeram7_64x256.sv", "build/eco/src/tb/rorqual_swi_tb.sv"]
plusargs = ["+test=stall_clear"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "rorqual_swi_tb"
files = ["build/eco/src/tb/models/fakeram_256x128.sv", "build/eco/src/tb/models/fakeram7_256x256.sv", "build/eco/src/tb/models/fakeram7_64x256.sv", "build/eco/src/tb/rorqual_swi_tb.sv"]
plusargs = ["+test=stall_regs"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "rorqual_swi_tb"
files = ["build/eco/src/tb/models/fakeram_256x128.sv", "build/eco/src/tb/models/fakeram7_256x256.sv", "build/eco/src/tb/models/fakeram7_64x256.sv", "build/eco/src/tb/rorqual_swi_tb.sv"]
plusargs = ["+test=stall_rst_core"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "rorqual_swi_tb"
files = ["build/eco/src/tb/models/fakeram_256x128.sv", "build/eco/src/tb/models/fakeram7_256x256.sv", "build/eco/src/tb/models/fakeram7_64x256.sv", "build/eco/src/tb/rorqual_swi_tb.sv"]
plusargs = ["+test=stall_rst_cfg"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "rorqual_swi_tb"
files = ["build/eco/src/tb/models/fakeram_256x128.sv", "build/eco/src/tb/models/fakeram7_256x256.sv", "build/eco/src/tb/models/fakeram7_64x256.sv", "build/eco/src/tb/rorqual_swi_tb.sv"]
plusargs = ["+test=stall_rst_srx"]
timescale = "1ns/1ps"

# Power over whole planes at the sensor's peak with full windows, before the backlog
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# The ECO's budget (doc/plan.rst, Stall counter ECO)
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900
