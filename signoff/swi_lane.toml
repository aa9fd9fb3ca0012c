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

# Core-domain ports: half the period on each side of the boundary
[[timing.port]]
name = ["step_*", "ring_leave*", "chain_in_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["ring_new*", "rpt_*", "chain_out_*"]
modes = ["func"]
output_ns = [0.0, 0.370]

# Sensor lane: centre-aligned DDR, 330 ps setup and hold about each edge at the pins
[[timing.port]]
name = ["srx_data*", "srx_ctl*"]
modes = ["func"]
input_ns = [0.330, 0.6465625]
against = "pin"
both_edges = true

# Scan shift: every timed port against SCAN_CLK
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Clock inputs: driven as by the top's trunk
[[timing.port]]
name = ["core_clk", "srx_clk"]
driver = "BUFx8_ASAP7_75t_R"

# Every port: drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan outputs take the last flop of each chain, whatever its clock. The
# layout stitches the chains by location, so the SRX-side chains 0 and 1 end
# on whichever SRX register lies last (u_capture.rise_data[0] and
# u_fifo.storage on route-r12, u_capture.overflow_toggle on route-r10, FIFO
# words on route-r21), or on a spare flop, which names no unit. The entry
# therefore takes any register that reaches scan_out.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out carries data only in shift mode, where every chain is clocked by scan_clk"

# FIFO pointers and error toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_capture.overflow_toggle", "u_capture.length_toggle", "u_capture.parity_toggle"]
reason = "Gray-coded FIFO pointers, and error toggles that change at most once per SRX_CLK cycle"

# FIFO words read on the core side
[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
to = ["u_ctrl.rpt_lost", "u_ctrl.rpt_start", "u_step.head_row"]
reason = "an entry's flags and row are loaded only once the synchronized write pointer shows the entry written"

# Reset and flush synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "srx_rst_n", "u_srx_rst_sync.stage2", "u_srx_flush_sync.stage2"]
to = ["u_srx_flush_sync.stage1", "u_srx_flush_sync.stage2", "u_core_flush_sync.stage1", "u_core_flush_sync.stage2", "u_srx_rst_sync.stage1", "u_srx_rst_sync.stage2"]
reason = "asynchronous assertion, release through the two-flop reset synchronizers; the SRX side's reset holds the core-side flush"

# Clock gate edges and lane reports, seen by probes bound to the gate cells and the lanes
[[extra_bench]]
top = "rorqual_swi_tb"
files = ["rtl/swi_sram_256x256.sv", "rtl/swi_sram_64x256.sv", "rtl/swi_clock_root.sv", "rtl/swi_step_seq.sv", "rtl/swi_ring_half.sv", "rtl/swi_lane_link.sv", "rtl/swi_out_gather.sv", "rtl/swi_cfg_regs.sv", "rtl/swi_stall_count.sv", "rtl/rorqual_swi.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x256.sv", "tb/models/fakeram7_64x256.sv", "tb/rorqual_swi_tb.sv", "tb/swi_gate_probe.sv", "tb/swi_lane_probe.sv"]
plusargs = ["+test=gates +lane_probes=8"]
timescale = "1ns/1ps"

# Power over whole planes at the sensor's peak with full windows, before the backlog
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
